# Jayapura-EQ hand-off views

# Hand-off views: layout, abstract, one Liberty view a corner, netlist, parasitics and constraints
HANDOFF_DIR := build/handoff
HANDOFF_VIEW = HANDOFF_DB=$(OWN_RESULTS)/6_final.odb HANDOFF_SPEF=$(OWN_RESULTS)/6_final.spef HANDOFF_OUT=$(HANDOFF_DIR)
handoff: gds
	mkdir -p $(HANDOFF_DIR)
	cp $(OWN_RESULTS)/6_final.gds $(HANDOFF_DIR)/jayapura_eq.gds
	cp $(OWN_RESULTS)/6_final.v $(HANDOFF_DIR)/jayapura_eq.v
	cp $(OWN_RESULTS)/6_final.spef $(HANDOFF_DIR)/jayapura_eq.spef
	for corner in slow fast typ; do \
	  $(HANDOFF_VIEW) HANDOFF_CORNER=$$corner openroad -exit -no_init -no_splash -threads $(FLOW_CORES) flow/handoff.tcl \
	    > $(HANDOFF_DIR)/views_$$corner.log 2>&1 || { tail -20 $(HANDOFF_DIR)/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	  $(HANDOFF_VIEW) HANDOFF_CORNER=slow HANDOFF_MODE=$$mode openroad -exit -no_init -no_splash flow/handoff.tcl \
	    > $(HANDOFF_DIR)/constraints_$$mode.log 2>&1 || { tail -20 $(HANDOFF_DIR)/constraints_$$mode.log; exit 1; }; \
	done
	ls -l $(HANDOFF_DIR)
