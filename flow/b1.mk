# Stepping B1: a metal-only change on B0's final database

# B0's final database, built from the release 1.2 commit in a worktree of its own
B0_COMMIT := 37fdfdf
B0_TREE := build/b0/src
B0_RESULTS := $(B0_TREE)/build/flow/results/asap7/jayapura_eq/b0
B0_START := $(B0_RESULTS)/6_final.odb

.PHONY: b0-start b1-patch b1-route b1-finish b1-layout b1-timing
b0-start: $(B0_START)
$(B0_START):
	rm -rf $(B0_TREE)
	git worktree prune
	git worktree add --detach $(B0_TREE) $(B0_COMMIT)
	$(MAKE) --no-print-directory -C $(B0_TREE) finish

# Patch and binding, generated from B0's layout; the committed binding list must equal the generated one
B1_WORK := build/b1
B1_RESULTS := build/flow/results/asap7/jayapura_eq/b1
B1_BINDING := flow/b1_binding.csv
B1_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
b1-patch: $(B0_START)
	mkdir -p $(B1_WORK)
	openroad -python -exit -no_splash scripts/b1_patch.py --netlist $(B0_RESULTS)/6_final.v --db $(B0_START) \
	  --liberty $(B1_LIBERTY) --binding $(B1_WORK)/binding.csv --tcl $(B1_WORK)/edits.tcl --nets $(B1_WORK)/nets.txt
	@if cmp -s $(B1_WORK)/binding.csv $(B1_BINDING); then \
	  echo "b1-patch: binding equals $(B1_BINDING)"; \
	else \
	  diff $(B1_BINDING) $(B1_WORK)/binding.csv || true; \
	  echo "b1-patch: FAIL: the generated binding differs from $(B1_BINDING)"; exit 1; \
	fi
	@named=$$(grep -vc '^#' $(B1_WORK)/nets.txt); \
	goal=$$(sed -n '/figure = "nets_rerouted"/{n;s/^max = //p}' $(SIGNOFF_CONFIG)); \
	if [ "$$goal" = "$$((5 * named))" ]; then \
	  echo "b1-patch: $$named nets named, nets_rerouted goal $$goal"; \
	else \
	  echo "b1-patch: FAIL: $$named nets named, so the nets_rerouted goal must be $$((5 * named)), not '$$goal'"; exit 1; \
	fi

# Incremental route of the changed nets on a copy of B0's final database
# Every other wire stays an ordinary wire, so that the router applies every rule against it. On a
# pin without access (DRT-1231) the nets at that pin lose their wires too, up to B1_RETRIES times.
B1_THREADS := 8
B1_RETRIES ?= 4
B1_ROUTE_ITERATIONS ?= 64
b1-route: b1-patch
	$(MAKE) --no-print-directory b1-route-edits

# Route an edit list on a copy of B0's final database into the variant's results:
# make b1-route-edits FLOW_VARIANT=<variant> B1_EDIT_FILE=<edits> B1_REROUTED_FILE=<list to write>
B1_EDIT_FILE ?= $(B1_WORK)/edits.tcl
B1_REROUTED_FILE ?= $(B1_WORK)/rerouted.txt
# Nets at pins where an earlier route stopped on DRT-1231 (runs/b1)
B1_ACCESS_FILE ?= flow/b1_access_nets.txt
# Pins where this build's route stopped on DRT-1231, written by the attempts
B1_ACCESS_PINS ?= $(B1_WORK)/access_pins.txt
b1-route-edits:
	test -f $(B1_EDIT_FILE) && test -f $(B0_START)
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_WORK)/reports/asap7/jayapura_eq/$(FLOW_VARIANT)
	rm -f $(FLOW_RESULTS)/6_*
	cp $(B0_START) $(FLOW_RESULTS)/b1_start.odb
	cp $(B0_RESULTS)/6_final.sdc $(FLOW_RESULTS)/b1_start.sdc
	cp $(B0_RESULTS)/scan_chains.txt $(FLOW_RESULTS)/scan_chains.txt
	rm -f $(B1_ACCESS_PINS)
	@for attempt in $$(seq 0 $(B1_RETRIES)); do \
	  log=$(FLOW_LOGS)/5_9_b1_route_$$attempt.log; \
	  /usr/bin/time -o $$log.time -f "b1 route: attempt $$attempt, %e s, peak memory %M kB" \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b1_route.tcl RUN_LOG_NAME_STEM=5_9_b1_route_$$attempt \
	    B1_EDITS=$(abspath $(B1_EDIT_FILE)) B1_THREADS=$(B1_THREADS) \
	    B1_ROUTE_ITERATIONS=$(B1_ROUTE_ITERATIONS) B1_REROUTED=$(abspath $(B1_REROUTED_FILE)) \
	    B1_ACCESS_NETS=$(abspath $(B1_ACCESS_FILE)) B1_ACCESS_PINS=$(abspath $(B1_ACCESS_PINS)) > /dev/null 2>&1 \
	    && { cat $$log.time; grep "^b1 route:" $$log; exit 0; }; \
	  cat $$log.time; grep "^b1 route:\|ERROR" $$log | tail -5; \
	  pins=$$(sed -n 's/.*DRT-1231\] Pin \(\S*\) does not have access point.*/\1/p' $$log); \
	  if [ -z "$$pins" ]; then echo "b1 route: FAIL: attempt $$attempt stopped, not on DRT-1231"; exit 1; fi; \
	  echo "$$pins" >> $(B1_ACCESS_PINS); \
	  echo "b1 route: attempt $$attempt stopped on DRT-1231 at $$pins"; \
	done; \
	echo "b1 route: FAIL: still stopped on DRT-1231 after $(B1_RETRIES) retries"; exit 1

# Final database, parasitics, reports and layout stream of B1
b1-finish:
	$(ORFS) do-6_report
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) do-gds

# Patch, route and finish, unless the layout stream exists from the same inputs
B1_INPUTS = $(B0_START) $(B0_RESULTS)/6_final.v $(B1_BINDING) scripts/b1_patch.py scripts/eco_netlist_patch.py \
	flow/b1_route.tcl flow/b1.mk flow/config.mk
b1-layout: $(B0_START)
	@digest=$$(cat $(B1_INPUTS) | sha256sum | cut -d' ' -f1); \
	if [ -f $(B1_RESULTS)/6_final.gds ] && [ "$$(cat $(B1_RESULTS)/inputs.sha256 2>/dev/null)" = "$$digest" ]; then \
	  echo "b1-layout: $(B1_RESULTS)/6_final.gds is up to date"; \
	else \
	  rm -f $(B1_RESULTS)/inputs.sha256 && \
	  $(MAKE) --no-print-directory b1-route FLOW_VARIANT=b1 && \
	  $(MAKE) --no-print-directory b1-finish FLOW_VARIANT=b1 && \
	  echo $$digest > $(B1_RESULTS)/inputs.sha256; \
	fi

# Own checks read the binding list
ifeq ($(FLOW_VARIANT),b1)
SPARE_BINDING := $(B1_BINDING)
PLACED_DB := $(B0_RESULTS)/3_place.odb
endif

# Slow-corner timing of the patch's paths on the edited netlist, before the route
B1_EDITED := $(B1_WORK)/edited.odb
b1-timing: b1-patch
	mkdir -p $(B1_WORK)/start
	cp $(B0_START) $(B1_WORK)/start/b1_start.odb
	cp $(B0_RESULTS)/6_final.sdc $(B1_WORK)/start/b1_start.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b1_route.tcl RUN_LOG_NAME_STEM=5_9_b1_edit RESULTS_DIR=$(CURDIR)/$(B1_WORK)/start \
	  B1_EDITS=$(CURDIR)/$(B1_WORK)/edits.tcl B1_THREADS=2 B1_EDIT_ONLY=$(CURDIR)/$(B1_EDITED)
	for mode in func shift; do \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/b1_timing.tcl RUN_LOG_NAME_STEM=5_9_b1_timing_$$mode CORNERS=slow \
	    B1_TIMING_DB=$(CURDIR)/$(B1_EDITED) B1_TIMING_SDC=$(CURDIR)/constraints/$$mode.sdc \
	    B1_EDITS=$(CURDIR)/$(B1_WORK)/edits.tcl | grep -v "^\[INFO\|^read_liberty" > $(B1_WORK)/timing_$$mode.rpt || exit 1; \
	  grep "b1 timing:" $(B1_WORK)/timing_$$mode.rpt; \
	done

# Spare trial of the incremental route on a scratch copy of B0
# Every spare type of five groups, the densest and group 068 among them, is wired from nearby nets of the
# core clock into the spare flip-flops and routed as variant b1_spare. A ring-clock source would make a
# capture-hold path between the clocks into the core-clock spare flip-flop, so the edit list takes none.
# The trial starts without B1's list of pins without access, so that it finds and counts its own.
B1_SPARE_WORK ?= build/b1_spare
.PHONY: b1-spare-trial
b1-spare-trial: $(B0_START)
	mkdir -p $(B1_SPARE_WORK)
	B1_SPARE_DB=$(B0_START) B1_SPARE_EDITS=$(B1_SPARE_WORK)/edits.tcl B1_SPARE_NETS=$(B1_SPARE_WORK)/nets.txt \
	  openroad -exit -no_init -no_splash flow/b1_spare_trial.tcl
	$(MAKE) --no-print-directory b1-route-edits FLOW_VARIANT=b1_spare B1_EDIT_FILE=$(B1_SPARE_WORK)/edits.tcl \
	  B1_REROUTED_FILE=$(B1_SPARE_WORK)/rerouted.txt B1_ACCESS_FILE=$(B1_SPARE_WORK)/access_nets.txt \
	  B1_ACCESS_PINS=$(B1_SPARE_WORK)/access_pins.txt
	$(MAKE) --no-print-directory b1-finish FLOW_VARIANT=b1_spare

# Layers of B1's stream that differ from B0's
b1-masks:
	mkdir -p $(B1_WORK)/masks
	$(PYTHON_EXE) scripts/mask_compare.py $(B0_RESULTS)/6_final.gds $(B1_RESULTS)/6_final.gds \
	  --out $(B1_WORK)/masks/b1.csv --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp
