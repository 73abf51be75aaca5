# Jayapura-EQ hand-off views

# Hand-off folder and its working files
# make handoff-views FLOW_VARIANT=<variant> builds them from an existing layout; OWN_RESULTS,
# HANDOFF_DIR and HANDOFF_WORK can be given on the command line to build elsewhere.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift

# Sessions run in parallel, one thread each.
HANDOFF_JOBS ?= 4

# Output load in fF at which the model's output tables are compared, as constraints/common.sdc sets it
HANDOFF_LOAD := 10

# Model against flat timing of the same ports, under the model's own conditions
# Setup and hold match exactly. The model re-evaluates each output driver with a lumped load, which
# on the long north-edge ring outputs of final2 came out up to 5.5 ps (2.7%) early.
LIBERTY_TOLERANCE := 2.0
LIBERTY_PERCENT := 3

# Port slacks under the hand-off constraints against the mode's own constraints, in ps
# Each copy is written at its own corner, as sign-off picks the reference register at each corner alone.
# One copy for all corners moved slacks by up to 2.3 ps on final2 and by 3.85 ps in the shift mode of C0's
# second layout.
SDC_TOLERANCE := 3.0

HANDOFF_SESSION = HANDOFF_DB=$(OWN_RESULTS)/6_final.odb HANDOFF_SPEF=$(OWN_RESULTS)/6_final.spef \
	HANDOFF_OUT=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_VARIANT=$(FLOW_VARIANT) \
	openroad -exit -no_init -no_splash -threads 1 flow/handoff.tcl
HANDOFF_SOURCES = $(OWN_RESULTS)/6_final.odb $(OWN_RESULTS)/6_final.spef flow/handoff.tcl

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/jayapura_eq,.lef .v _nofill.v \
	$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),_$(mode)_$(corner).sdc)))
HANDOFF_PORTS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/ports/nominal_$(corner).tsv \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/ports/signoff_$(mode)_$(corner).tsv \
	$(HANDOFF_WORK)/ports/handoff_$(mode)_$(corner).tsv))

.PHONY: handoff handoff-views handoff-sessions handoff-checks views

handoff: gds
	$(MAKE) --no-print-directory handoff-views

# Views, checks and clock reports from the variant's existing layout
handoff-views:
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sessions
	cp $(OWN_RESULTS)/6_final.gds $(HANDOFF_DIR)/jayapura_eq.gds
	openroad -python -exit -no_splash scripts/spare_cells.py --db $(OWN_RESULTS)/6_final.odb --out $(HANDOFF_DIR)/spare_cells.csv \
	  $(if $(SPARE_BINDING),--binding $(SPARE_BINDING))
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(OWN_RESULTS)/6_final.spef $(HANDOFF_DIR)/jayapura_eq_$$corner.spef; \
	done
	printf '%s\n' "Jayapura-EQ hand-off views of layout variant $(FLOW_VARIANT)" "" \
	  "jayapura_eq.gds                  filled layout, the one that sign-off judges" \
	  "jayapura_eq.lef                  abstract: outline, signal pins, M8 and M9 supply pins, obstructions" \
	  "jayapura_eq_{slow,typ,fast}.lib  timing models of the functional mode" \
	  "jayapura_eq.v                    netlist with fill, decap and tap cells" \
	  "jayapura_eq_nofill.v             netlist without physical-only cells" \
	  "jayapura_eq_{slow,typ,fast}.spef parasitics" \
	  "jayapura_eq_{func,shift}_{slow,typ,fast}.sdc  constraints of each mode at each corner, reading no other file" \
	  "spare_cells.csv                  every spare cell with its group, type and place" \
	  "clock_report/                    insertion delay at every memory clock pin and sink group" \
	  "liberty_comparison.txt           timing models against flat timing of the ports" "" \
	  "ASAP7 has one extraction rule set for every corner, so the three SPEF files hold the same extraction." \
	  "Times are in ps and capacitances in fF in the constraints and the timing models." \
	  > $(HANDOFF_DIR)/README.txt
	$(MAKE) --no-print-directory handoff-checks
	ls -l $(HANDOFF_DIR)

handoff-sessions: $(HANDOFF_VIEWS) $(HANDOFF_PORTS)

# Netlists and abstract
$(HANDOFF_WORK)/layout.done: $(HANDOFF_SOURCES)
	HANDOFF_STEP=layout $(HANDOFF_SESSION) > $(HANDOFF_WORK)/layout.log 2>&1 || { tail -20 $(HANDOFF_WORK)/layout.log; exit 1; }
	touch $@
$(HANDOFF_DIR)/jayapura_eq.lef $(HANDOFF_DIR)/jayapura_eq.v $(HANDOFF_DIR)/jayapura_eq_nofill.v: $(HANDOFF_WORK)/layout.done

# Timing model, one corner a session
$(HANDOFF_DIR)/jayapura_eq_%.lib: $(HANDOFF_SOURCES) flow/handoff.sdc
	HANDOFF_STEP=model HANDOFF_CORNER=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/model_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }

# Stand-alone constraints of one mode at one corner, a corner a session
# Each port budget counts from the register nearest the mean clock arrival. One register for all three
# corners put the shift mode's budgets 3.85 ps off the fast corner's own at C0's second layout.
$(HANDOFF_DIR)/jayapura_eq_func_%.sdc: $(HANDOFF_SOURCES) constraints/func.sdc constraints/common.sdc
	HANDOFF_STEP=sdc HANDOFF_MODE=func HANDOFF_CORNER=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/sdc_func_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_func_$*.log; exit 1; }
$(HANDOFF_DIR)/jayapura_eq_shift_%.sdc: $(HANDOFF_SOURCES) constraints/shift.sdc constraints/common.sdc
	HANDOFF_STEP=sdc HANDOFF_MODE=shift HANDOFF_CORNER=$* $(HANDOFF_SESSION) > $(HANDOFF_WORK)/sdc_shift_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/sdc_shift_$*.log; exit 1; }

# Flat port timing under the model's own conditions
$(HANDOFF_WORK)/ports/nominal_%.tsv: $(HANDOFF_SOURCES) flow/handoff.sdc
	mkdir -p $(@D)
	HANDOFF_STEP=ports HANDOFF_CORNER=$* HANDOFF_PORT_SDC=flow/handoff.sdc HANDOFF_PORT_NOMINAL=1 \
	HANDOFF_PORT_LOAD=$(HANDOFF_LOAD) HANDOFF_PORT_OUT=$@ $(HANDOFF_SESSION) > $(@:.tsv=.log) 2>&1 \
	  || { tail -20 $(@:.tsv=.log); exit 1; }

# Flat port timing under a mode's own constraints and under its hand-off copy
$(HANDOFF_WORK)/ports/signoff_func_%.tsv: $(HANDOFF_SOURCES) constraints/func.sdc constraints/common.sdc
	mkdir -p $(@D)
	HANDOFF_STEP=ports HANDOFF_CORNER=$* HANDOFF_PORT_SDC=constraints/func.sdc HANDOFF_PORT_OUT=$@ \
	  $(HANDOFF_SESSION) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(HANDOFF_WORK)/ports/signoff_shift_%.tsv: $(HANDOFF_SOURCES) constraints/shift.sdc constraints/common.sdc
	mkdir -p $(@D)
	HANDOFF_STEP=ports HANDOFF_CORNER=$* HANDOFF_PORT_SDC=constraints/shift.sdc HANDOFF_PORT_OUT=$@ \
	  $(HANDOFF_SESSION) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(HANDOFF_WORK)/ports/handoff_func_%.tsv: $(HANDOFF_SOURCES) $(HANDOFF_DIR)/jayapura_eq_func_%.sdc
	mkdir -p $(@D)
	HANDOFF_STEP=ports HANDOFF_CORNER=$* HANDOFF_PORT_SDC=$(HANDOFF_DIR)/jayapura_eq_func_$*.sdc HANDOFF_PORT_OUT=$@ \
	  $(HANDOFF_SESSION) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }
$(HANDOFF_WORK)/ports/handoff_shift_%.tsv: $(HANDOFF_SOURCES) $(HANDOFF_DIR)/jayapura_eq_shift_%.sdc
	mkdir -p $(@D)
	HANDOFF_STEP=ports HANDOFF_CORNER=$* HANDOFF_PORT_SDC=$(HANDOFF_DIR)/jayapura_eq_shift_$*.sdc HANDOFF_PORT_OUT=$@ \
	  $(HANDOFF_SESSION) > $(@:.tsv=.log) 2>&1 || { tail -20 $(@:.tsv=.log); exit 1; }

# Check the views, then write the clock reports into the hand-off folder
# Every check runs, and the target fails at the end if any failed.
handoff-checks:
	@failed=""; \
	echo "handoff: checking the LEF abstract"; \
	openroad -python -exit -no_splash scripts/check_lef.py --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  --lef $(HANDOFF_DIR)/jayapura_eq.lef --db $(OWN_RESULTS)/6_final.odb || failed="$$failed lef"; \
	echo "handoff: comparing the timing models with flat timing"; \
	$(PYTHON_EXE) scripts/compare_liberty.py --load $(HANDOFF_LOAD) --tolerance $(LIBERTY_TOLERANCE) --percent $(LIBERTY_PERCENT) \
	  --out $(HANDOFF_DIR)/liberty_comparison.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/jayapura_eq_$(corner).lib \
	  $(HANDOFF_WORK)/ports/nominal_$(corner).tsv $(HANDOFF_WORK)/ports/signoff_func_$(corner).tsv) \
	  || failed="$$failed liberty"; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: checking the $$mode constraints at the $$corner corner"; \
	    $(PYTHON_EXE) scripts/check_sdc.py --sdc $(HANDOFF_DIR)/jayapura_eq_$${mode}_$${corner}.sdc --tolerance $(SDC_TOLERANCE) \
	      --corner $$corner $(HANDOFF_WORK)/ports/signoff_$${mode}_$${corner}.tsv \
	      $(HANDOFF_WORK)/ports/handoff_$${mode}_$${corner}.tsv || failed="$$failed sdc/$$mode/$$corner"; \
	  done; \
	done; \
	echo "handoff: clock reports"; \
	rm -rf $(HANDOFF_WORK)/clock $(HANDOFF_DIR)/clock_report; \
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(OWN_RESULTS)/6_final.odb CLOCK_SPEF=$(OWN_RESULTS)/6_final.spef \
	  OWN_OUT=$(HANDOFF_WORK)/clock || echo "handoff: the clock tree misses a limit of the specification, see the reports"; \
	mkdir -p $(HANDOFF_DIR)/clock_report; \
	for mode in $(HANDOFF_MODES); do \
	  for corner in $(HANDOFF_CORNERS); do \
	    report=$(HANDOFF_WORK)/clock/clock_report/$${mode}_$${corner}.rpt; \
	    if tail -1 $$report 2>/dev/null | grep -q "^clock-report: \(PASS\|FAIL\) "; then \
	      cp $$report $(HANDOFF_DIR)/clock_report/; \
	    else \
	      echo "handoff: FAIL: the clock report of $$mode at $$corner is missing or incomplete"; failed="$$failed clock-report"; \
	    fi; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: FAIL:$$failed"; exit 1; fi; \
	echo "handoff: PASS"

# Copy the abstract, the timing models and the spare list into the repository, where sign-off
# compares each rebuild with them


views:
	mkdir -p views/$(FLOW_VARIANT)
	cp $(HANDOFF_DIR)/jayapura_eq.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/jayapura_eq_$(corner).lib) \
	  $(HANDOFF_DIR)/spare_cells.csv views/$(FLOW_VARIANT)/
