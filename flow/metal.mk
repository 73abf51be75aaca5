# Metal-only route and the null metal change

# Flow folder of the layouts (WORK_HOME of the ORFS Makefile)
METAL_WORK_HOME ?= $(FLOW_WORK)
METAL_HOME = $(METAL_WORK_HOME)/results/asap7/jayapura_eq

# Route: make metal-route METAL_DB=<changed database> METAL_NETS=<changed nets> METAL_SDC=<constraints>
#   METAL_VARIANT=<new variant>
# The changed database is the routed base with the netlist edits applied and the changed nets' wires
# destroyed; the route writes 6_1_fill.odb and 6_1_fill.sdc of the new variant, from which
# metal-finish writes the final database, parasitics and GDS.
METAL_VARIANT ?= $(FLOW_VARIANT)_metal
METAL_RESULTS = $(METAL_HOME)/$(METAL_VARIANT)
METAL_SCRATCH = $(METAL_WORK_HOME)/objects/asap7/jayapura_eq/$(METAL_VARIANT)/metal
METAL_THREADS ?= 4
# A detailed route of a few hundred nets takes minutes; one that runs for an hour, or has violations
# left after the flow's 64 iterations, does not converge.
METAL_ROUTE_TIMEOUT ?= 3600
METAL_ROUTE_ITERATIONS ?= 64
# Tracks kept free of changed nets on each side of a clock wire on M4 and above (0: none)
METAL_CLOCK_CLEARANCE ?= 1
# Tile of the design-rule check around the changed nets, in um
METAL_CHECK_TILE ?= 25

ORFS_METAL = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(METAL_WORK_HOME) \
	FLOW_VARIANT=$(METAL_VARIANT) \
	NUM_CORES=$(METAL_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: metal-route metal-reroute metal-finish metal-null metal-null-timing metal-spare-trial metal-compare

metal-route:
	test -f "$(METAL_DB)" && test -f "$(METAL_NETS)" && test -f "$(METAL_SDC)"
	@case "$(abspath $(METAL_DB))" in $(METAL_RESULTS)/6_*) \
	  echo "metal route: $(METAL_DB) is an output of variant $(METAL_VARIANT); name a new variant"; exit 1;; esac
	rm -rf $(METAL_SCRATCH) $(METAL_RESULTS)/6_*
	mkdir -p $(METAL_RESULTS) $(METAL_SCRATCH)
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_prepare.tcl RUN_LOG_NAME_STEM=5_9_metal_prepare \
		METAL_CHANGED_DB=$(abspath $(METAL_DB)) METAL_NETS=$(abspath $(METAL_NETS)) METAL_WORK=$(METAL_SCRATCH)
	timeout $(METAL_ROUTE_TIMEOUT) /usr/bin/time -f "metal route: routing session %e s, peak memory %M kB" \
		$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_route.tcl RUN_LOG_NAME_STEM=5_9_metal_route \
		METAL_NETS=$(abspath $(METAL_NETS)) METAL_WORK=$(METAL_SCRATCH) METAL_THREADS=$(METAL_THREADS) \
		METAL_CLOCK_CLEARANCE=$(METAL_CLOCK_CLEARANCE) METAL_BLOCKED=$(METAL_BLOCKED) METAL_ROUTE_ITERATIONS=$(METAL_ROUTE_ITERATIONS)
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_splice.tcl RUN_LOG_NAME_STEM=5_9_metal_splice \
		METAL_CHANGED_DB=$(abspath $(METAL_DB)) METAL_NETS=$(abspath $(METAL_NETS)) METAL_WORK=$(METAL_SCRATCH) \
		METAL_OUT=$(METAL_RESULTS)/6_1_fill.odb
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_check.tcl RUN_LOG_NAME_STEM=5_9_metal_check \
		METAL_OUT=$(METAL_RESULTS)/6_1_fill.odb METAL_NETS=$(abspath $(METAL_NETS)) METAL_WORK=$(METAL_SCRATCH) \
		METAL_CHECK_TILE=$(METAL_CHECK_TILE)
	cp $(METAL_SDC) $(METAL_RESULTS)/6_1_fill.sdc
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_compare.tcl RUN_LOG_NAME_STEM=5_9_metal_compare \
		METAL_BEFORE=$(abspath $(METAL_DB)) METAL_AFTER=$(METAL_RESULTS)/6_1_fill.odb \
		METAL_NETS=$(abspath $(METAL_NETS)) METAL_DUMPS=$(METAL_SCRATCH)/compare

# Second round: make metal-reroute METAL_VARIANT=<variant> METAL_SDC=<constraints>, after the rule check
# of metal-route failed. The changed nets with markers lose their wires again and are routed with each
# marker's area blocked; every check of metal-route runs again.
metal-reroute:
	test -f $(METAL_RESULTS)/6_1_fill.odb.drc_failed && test -f $(METAL_SCRATCH)/check_blocks.txt
	cp $(METAL_SCRATCH)/check_blocks.txt $(METAL_RESULTS)/metal_blocks.txt
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_reroute.tcl RUN_LOG_NAME_STEM=5_9_metal_reroute \
		METAL_FAILED_DB=$(METAL_RESULTS)/6_1_fill.odb.drc_failed METAL_BLOCKS=$(METAL_RESULTS)/metal_blocks.txt \
		METAL_CHANGED_DB=$(METAL_RESULTS)/5_9_metal_rerouted.odb METAL_NETS=$(METAL_RESULTS)/metal_rerouted.txt
	$(MAKE) --no-print-directory metal-route METAL_DB=$(METAL_RESULTS)/5_9_metal_rerouted.odb \
		METAL_NETS=$(METAL_RESULTS)/metal_rerouted.txt METAL_BLOCKED=$(METAL_RESULTS)/metal_blocks.txt

# Final database, parasitics, netlist and GDS of the routed variant
metal-finish:
	test -f $(METAL_RESULTS)/6_1_fill.odb && test -f $(METAL_RESULTS)/6_1_fill.sdc
	cp $(METAL_RESULTS)/6_1_fill.sdc $(METAL_RESULTS)/6_final.sdc
	$(ORFS_METAL) do-6_report
	$(ORFS_METAL) do-gds

# Null change: make metal-null METAL_BASE_VARIANT=<routed variant> METAL_VARIANT=<new variant>
# About 300 signal nets, one nearest the centre of each of 24 by 16 bins that holds a candidate, lose
# their wires and are routed again; every other net must come out unchanged from the final database.
METAL_BASE_VARIANT ?= $(FLOW_VARIANT)
METAL_BASE = $(METAL_HOME)/$(METAL_BASE_VARIANT)
METAL_NULL_COLUMNS ?= 24
METAL_NULL_ROWS ?= 16

metal-null:
	test -f $(METAL_BASE)/6_final.odb && test -f $(METAL_BASE)/6_final.sdc
	test "$(METAL_VARIANT)" != "$(METAL_BASE_VARIANT)"
	mkdir -p $(METAL_RESULTS)
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_null.tcl RUN_LOG_NAME_STEM=5_9_metal_null \
		METAL_BASE_DB=$(METAL_BASE)/6_final.odb METAL_CHANGED_DB=$(METAL_RESULTS)/5_9_metal_changed.odb \
		METAL_NETS=$(METAL_RESULTS)/metal_nets.txt \
		METAL_NULL_COLUMNS=$(METAL_NULL_COLUMNS) METAL_NULL_ROWS=$(METAL_NULL_ROWS)
	$(MAKE) --no-print-directory metal-route METAL_DB=$(METAL_RESULTS)/5_9_metal_changed.odb \
		METAL_NETS=$(METAL_RESULTS)/metal_nets.txt METAL_SDC=$(METAL_BASE)/6_final.sdc
	$(MAKE) --no-print-directory metal-finish
	$(MAKE) --no-print-directory metal-compare

# Spare trial: make metal-spare-trial METAL_BASE_VARIANT=<routed variant> METAL_VARIANT=<new variant>
# Every spare type of five groups, the densest among them, is wired from nearby nets into the spare
# flip-flops; the new and touched nets are routed, and every other net must come out unchanged.
metal-spare-trial:
	test -f $(METAL_BASE)/6_final.odb && test -f $(METAL_BASE)/6_final.sdc
	test "$(METAL_VARIANT)" != "$(METAL_BASE_VARIANT)"
	mkdir -p $(METAL_RESULTS)
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_spare_trial.tcl RUN_LOG_NAME_STEM=5_9_metal_spare_trial \
		METAL_BASE_DB=$(METAL_BASE)/6_final.odb METAL_CHANGED_DB=$(METAL_RESULTS)/5_9_metal_changed.odb \
		METAL_NETS=$(METAL_RESULTS)/metal_nets.txt METAL_TOUCHED=$(METAL_RESULTS)/metal_touched.txt \
		METAL_SPARE_SKIP='$(METAL_SPARE_SKIP)'
	$(MAKE) --no-print-directory metal-route METAL_DB=$(METAL_RESULTS)/5_9_metal_changed.odb \
		METAL_NETS=$(METAL_RESULTS)/metal_nets.txt METAL_SDC=$(METAL_BASE)/6_final.sdc
	$(MAKE) --no-print-directory metal-finish
	$(MAKE) --no-print-directory metal-compare METAL_COMPARE_NETS=$(METAL_RESULTS)/metal_touched.txt

# Final database against the base's: every net outside the list must keep its wire
METAL_COMPARE_NETS ?= $(METAL_RESULTS)/metal_nets.txt
metal-compare:
	test -f $(METAL_BASE)/6_final.odb && test -f $(METAL_RESULTS)/6_final.odb
	$(ORFS_METAL) run RUN_SCRIPT=$(CURDIR)/flow/metal_compare.tcl RUN_LOG_NAME_STEM=6_metal_compare \
		METAL_BEFORE=$(METAL_BASE)/6_final.odb METAL_AFTER=$(METAL_RESULTS)/6_final.odb \
		METAL_NETS=$(METAL_COMPARE_NETS) METAL_DUMPS=$(METAL_SCRATCH)/compare_final

# Insertion delay and hold of the base and the null change, each on its own extraction
METAL_TIMING_OUT ?= $(METAL_WORK_HOME)/reports/asap7/jayapura_eq/$(METAL_VARIANT)/metal_timing
metal-null-timing:
	@set -o pipefail; status=0; mkdir -p $(METAL_TIMING_OUT); \
	for variant in $(METAL_BASE_VARIANT) $(METAL_VARIANT); do \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	    WORK_HOME=$(METAL_WORK_HOME) FLOW_VARIANT=$$variant NUM_CORES=$(METAL_THREADS) \
	    run RUN_SCRIPT=$(CURDIR)/flow/eco1_extract.tcl RUN_LOG_NAME_STEM=6_metal_extract \
	    ECO_EXTRACT_IN=6_final.odb ECO_EXTRACT_OUT=6_metal_extracted.spef || exit 1; \
	  $(MAKE) --no-print-directory clock-report CLOCK_DB=$(METAL_HOME)/$$variant/6_final.odb \
	    CLOCK_SPEF=$(METAL_HOME)/$$variant/6_metal_extracted.spef CLOCK_MODES=func CLOCK_CORNERS=slow \
	    OWN_OUT=$(METAL_TIMING_OUT)/$$variant || status=1; \
	  for mode in func shift; do \
	    for corner in slow fast; do \
	      $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	        WORK_HOME=$(METAL_WORK_HOME) FLOW_VARIANT=$$variant NUM_CORES=$(METAL_THREADS) CORNERS=$$corner \
	        run RUN_SCRIPT=$(CURDIR)/flow/metal_timing.tcl RUN_LOG_NAME_STEM=6_metal_timing_$${mode}_$$corner \
	        METAL_TIMING_DB=$(METAL_HOME)/$$variant/6_final.odb \
	        METAL_TIMING_SPEF=$(METAL_HOME)/$$variant/6_metal_extracted.spef \
	        METAL_TIMING_SDC=$(CURDIR)/constraints/$$mode.sdc | grep "metal timing:" || status=1; \
	    done; \
	  done; \
	done; \
	grep -h "latest register\|insertion\|skew" $(METAL_TIMING_OUT)/*/clock_report/func_slow.rpt | head -20; \
	exit $$status
