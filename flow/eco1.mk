# ECO E1: the released final4 layout with the revision and the EVENTS register

ECO1_DIR := eco/e1
ECO1_BUILD := build/eco1
ECO1_START = $(FLOW_WORK)/results/asap7/jayapura_eq/final4
ECO1_REF = $(FLOW_WORK)/results/asap7/jayapura_eq/eco1_ref
ECO1_VARIANT := final4_eco1
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/jayapura_eq/$(ECO1_VARIANT)
ECO1_PATCHES := $(ECO1_DIR)/series $(shell grep -v '^\#' $(ECO1_DIR)/series 2>/dev/null | sed 's|^|$(ECO1_DIR)/|')

# Margins of the ECO's repair, as the flow's: 15 ps of hold in the functional mode, 20 ps in shift
ECO1_HOLD_MARGIN ?= 15
ECO1_SHIFT_HOLD_MARGIN ?= 20
# Setup margin of the repair on the routed ECO layout, for the nets that it changes, whose new wires
# it can only estimate
ECO1_SETUP_MARGIN ?= 40
# Nets of cells this close to a new cell are routed again (DRT-1231 at 1 um on an earlier ECO).
ECO1_REROUTE_MICRONS ?= 3.0
# A neighbour's net of more pins than this keeps its wire, as do its clock and scan-enable nets.
ECO1_REROUTE_FANOUT ?= 16
# Detailed routing modes, one per attempt, each started after DRT-1231 stopped the one before
# (flow/eco1_route.tcl): changed, the changed nets, with the nets of the cells whose pins stopped the
# attempts before; keepclock, every net but the clock nets; all, every net. Round one routes every net
# but the clock nets at once. Its changed nets alone routed on the third attempt in a trial, but the
# router also moved the kept clock trunks there, and the latest register came to 350.7 ps against
# 349.7 ps after keepclock (runs/eco1). Round two routes its changed nets, up to three times.
ECO1_ROUTE1_MODES ?= keepclock all
ECO1_ROUTE2_MODES ?= changed changed changed keepclock all
# Latest register clock pin of clk after the clock step, in ps at the slow corner: the released
# layout's (final4's clock report), 2.4 ps under the limit of 350 ps (flow/eco1_clock.tcl)
ECO1_CLOCK_TARGET ?= 347.6
ECO1_CLOCK_MAX_SWAPS ?= 8

ORFS_ECO1_REF = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=eco1_ref \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(ECO1_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: eco1-src eco1-synth eco1-patch eco1-round1 eco1-round2 eco1-clock eco1 eco1-bench eco1-mutants eco1-handoff eco1-signoff eco1-signoff-layout eco1-own-checks

# Patched copy of the release sources and its design description
$(ECO1_BUILD)/design.json: $(ECO1_PATCHES) scripts/eco_apply.sh design.json $(wildcard rtl/*.sv tb/*.sv model/*.py)
	bash scripts/eco_apply.sh $(ECO1_DIR) $(ECO1_BUILD)

eco1-src: $(ECO1_BUILD)/design.json

# Stamp of the patched RTL, renewed only when its content changes, so a bench or document patch
# does not synthesize again
$(ECO1_BUILD)/rtl.sha: $(ECO1_BUILD)/design.json
	cd $(ECO1_BUILD)/src && sha1sum rtl/*.sv > ../rtl.sha.new
	if cmp -s $(ECO1_BUILD)/rtl.sha.new $@; then rm $(ECO1_BUILD)/rtl.sha.new; else mv $(ECO1_BUILD)/rtl.sha.new $@; fi

# Synthesize the patched RTL with the flow's settings, as the equivalence reference
$(ECO1_REF)/1_2_yosys.v: $(ECO1_BUILD)/rtl.sha flow/config.mk
	rm -rf $(ECO1_REF) $(FLOW_WORK)/logs/asap7/jayapura_eq/eco1_ref $(FLOW_WORK)/objects/asap7/jayapura_eq/eco1_ref
	$(ORFS_ECO1_REF) VERILOG_FILES="$(foreach file,$(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("$(ECO1_BUILD)/design.json"))["files"]))'),$(CURDIR)/$(file))" synth

eco1-synth: $(ECO1_REF)/1_2_yosys.v

# Netlist patch: the patched netlist's changed cones on the released layout's nets
$(ECO1_BUILD)/patch.tcl: $(ECO1_REF)/1_2_yosys.v $(ECO1_START)/6_final.v scripts/eco_netlist_patch.py
	$(PYTHON_EXE) scripts/eco_netlist_patch.py $(ECO1_REF)/1_2_yosys.v $(ECO1_START)/6_final.v \
		$(ECO1_BUILD)/patch.json --tcl $@ --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM --prefix eco1_

eco1-patch: $(ECO1_BUILD)/patch.tcl

ECO1_LOGS = $(FLOW_WORK)/logs/asap7/jayapura_eq/$(ECO1_VARIANT)

# Detailed routing of an ECO round's database: $(call eco1_route,input,output,log stem,modes)
define eco1_route
	@rm -f $(ECO1_RESULTS)/$(3)_extra.txt; attempt=0; \
	for mode in $(4); do \
	  attempt=$$((attempt + 1)); \
	  log=$(ECO1_LOGS)/$(3)_$$attempt.log; \
	  echo "eco1: detailed routing of $(1), attempt $$attempt, mode $$mode"; \
	  if $(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=$(3)_$$attempt \
	    ECO_LOG=$$log ECO_ROUTE_IN=$(1) ECO_ROUTE_OUT=$(2) ECO_ROUTE_MODE=$$mode \
	    ECO_ROUTE_EXTRA=$(ECO1_RESULTS)/$(3)_extra.txt; then exit 0; fi; \
	  grep -q "^ECO route: retry" $$log || exit 1; \
	done; \
	echo "eco1: detailed routing of $(1) stopped on DRT-1231 in every attempt"; exit 1
endef

# Round one: the patch on the released layout, placed, repaired on estimates and routed
$(ECO1_RESULTS)/5_5_eco_routed.odb: $(ECO1_BUILD)/patch.tcl $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.spef flow/eco1.tcl flow/eco1_route.tcl
	rm -rf $(ECO1_RESULTS) $(ECO1_LOGS) \
		$(FLOW_WORK)/reports/asap7/jayapura_eq/$(ECO1_VARIANT) $(FLOW_WORK)/objects/asap7/jayapura_eq/$(ECO1_VARIANT)
	mkdir -p $(ECO1_RESULTS)
	cp $(addprefix $(ECO1_START)/,1_2_yosys.sdc clock_period.txt mem.json 5_route.sdc) $(ECO1_RESULTS)/
	cp $(ECO1_REF)/1_2_yosys.v $(ECO1_RESULTS)/
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=5_4_eco1 \
		ECO_START=$(ECO1_START) ECO_PATCH_TCL=$(CURDIR)/$(ECO1_BUILD)/patch.tcl \
		ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO_SHIFT_HOLD_MARGIN=$(ECO1_SHIFT_HOLD_MARGIN) \
		ECO_REROUTE_MICRONS=$(ECO1_REROUTE_MICRONS) ECO_REROUTE_FANOUT=$(ECO1_REROUTE_FANOUT)
	$(call eco1_route,5_4_eco_placed.odb,5_5_eco_routed.odb,5_5_eco1_route,$(ECO1_ROUTE1_MODES))

# Round two: repair of the routed layout on its extracted parasitics, and the changed nets routed
$(ECO1_RESULTS)/5_7_eco_routed.odb: $(ECO1_RESULTS)/5_5_eco_routed.odb flow/eco1_extract.tcl flow/eco1_repair.tcl flow/eco1_route.tcl
	rm -f $(ECO1_RESULTS)/5_6_* $@
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_extract.tcl RUN_LOG_NAME_STEM=5_6_eco1_extract \
		ECO_EXTRACT_IN=5_5_eco_routed.odb ECO_EXTRACT_OUT=5_6_eco_extracted.spef
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_repair.tcl RUN_LOG_NAME_STEM=5_6_eco1_repair \
		ECO_START=$(ECO1_START) ECO_REPAIR_IN=5_5_eco_routed.odb ECO_REPAIR_SPEF=5_6_eco_extracted.spef \
		ECO_REPAIR_OUT=5_6_eco_repaired.odb \
		ECO_SETUP_MARGIN=$(ECO1_SETUP_MARGIN) \
		ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) ECO_SHIFT_HOLD_MARGIN=$(ECO1_SHIFT_HOLD_MARGIN) \
		ECO_REROUTE_MICRONS=$(ECO1_REROUTE_MICRONS) ECO_REROUTE_FANOUT=$(ECO1_REROUTE_FANOUT)
	$(call eco1_route,5_6_eco_repaired.odb,5_7_eco_routed.odb,5_7_eco1_route,$(ECO1_ROUTE2_MODES))

# Clock step: clock buffers swapped to SLVT until the latest register arrives by the target
$(ECO1_RESULTS)/5_8_eco_clock.odb: $(ECO1_RESULTS)/5_7_eco_routed.odb flow/eco1_extract.tcl flow/eco1_clock.tcl
	rm -f $(ECO1_RESULTS)/5_8_* $@
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_extract.tcl RUN_LOG_NAME_STEM=5_8_eco1_extract \
		ECO_EXTRACT_IN=5_7_eco_routed.odb ECO_EXTRACT_OUT=5_8_eco_extracted.spef
	$(ORFS_ECO1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_clock.tcl RUN_LOG_NAME_STEM=5_8_eco1_clock \
		ECO_CLOCK_IN=5_7_eco_routed.odb ECO_CLOCK_SPEF=5_8_eco_extracted.spef ECO_CLOCK_OUT=5_8_eco_clock.odb \
		ECO_CLOCK_TARGET=$(ECO1_CLOCK_TARGET) ECO_CLOCK_MAX_SWAPS=$(ECO1_CLOCK_MAX_SWAPS) \
		ECO_CLOCK_REPORT=$(ECO1_RESULTS)/5_8_eco_clock.txt

# The flow's finishing steps and the layout stream
$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/5_8_eco_clock.odb
	rm -f $(ECO1_RESULTS)/5_route.odb $(ECO1_RESULTS)/6_*
	cp $(ECO1_RESULTS)/5_8_eco_clock.odb $(ECO1_RESULTS)/5_route.odb
	$(ORFS_ECO1) do-finish
	$(ORFS_ECO1) do-gds

eco1-round1: $(ECO1_RESULTS)/5_5_eco_routed.odb
eco1-round2: $(ECO1_RESULTS)/5_7_eco_routed.odb
eco1-clock: $(ECO1_RESULTS)/5_8_eco_clock.odb
eco1: $(ECO1_RESULTS)/6_final.gds

# Bench, coverage and mutants on the patched design
eco1-bench: eco1-src
	signoff run signoff/jayapura_eq_eco1.toml --only lock,design,bench --out build/signoff_eco1_bench -j $(THREADS)

eco1-mutants: eco1-src
	signoff run signoff/jayapura_eq_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff_eco1_mutants -j $(THREADS)

# Hand-off views of the ECO layout
ECO1_HANDOFF := HANDOFF_DIR=build/handoff_eco1 HANDOFF_WORK=build/handoff_eco1_work FLOW_VARIANT=$(ECO1_VARIANT)
eco1-handoff: eco1
	$(MAKE) --no-print-directory handoff-views $(ECO1_HANDOFF)

# Whole sign-off run and the own checks on the ECO layout
# The start utilization is the released placement's, since the ECO places only its own cells.
ECO1_SIGNOFF_OUT ?= build/signoff_eco1
eco1-signoff: eco1-handoff
	$(MAKE) --no-print-directory eco1-signoff-layout

eco1-signoff-layout:
	@status=0; \
	signoff run signoff/jayapura_eq_eco1.toml --out $(ECO1_SIGNOFF_OUT) -j $(FLOW_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status

eco1-own-checks: eco1-src
	$(MAKE) --no-print-directory own-checks FLOW_VARIANT=$(ECO1_VARIANT) OWN_OUT=build/own_checks_eco1 \
		PLACED_DB=$(ECO1_START)/3_place.odb RESET_XSIM_DESIGN=$(ECO1_BUILD)/src/design.json
