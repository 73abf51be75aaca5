# Jayapura-EQ physical flow

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

FLOW_VARIANT ?= c0
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/jayapura_eq/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/jayapura_eq/$(FLOW_VARIANT)

# Pin the thread count, so a run takes the same share of the machine everywhere.
FLOW_CORES := 8

# The platform overwrites DONT_USE_CELLS in its own settings, so the list goes on the command line.
# DFFHQx4 is barred because it has no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan global-place check-global-place check-floorplan place place-report flow-ci flow-images
.PHONY: cts route finish gds do-cts do-route do-setup-eco do-finish signoff handoff route-images signoff-layout compare-builds

synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

global-place: floorplan
	$(ORFS) 3_3_place_gp

# Hold the globally placed design to its constraints, macros and supplies.
check-global-place: global-place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placement.tcl RUN_LOG_NAME_STEM=3_3_check \
		CHECK_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_SDC=$(CURDIR)/constraints/func.sdc

# Hold the placed design and the flow settings to the floorplan and scan targets.
check-floorplan: check-global-place
	openroad -python -exit -no_splash scripts/check_floorplan.py $(FLOW_RESULTS)/3_3_place_gp.odb flow/config.mk

place: check-global-place
	$(ORFS) place

# Report setup at the slow corner on the placed design.
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_placed.tcl RUN_LOG_NAME_STEM=3_place_timing \
		REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc

flow-ci: check-global-place check-floorplan

# Draw the placed design and its congestion estimate without a display
flow-images: place
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/images.tcl RUN_LOG_NAME_STEM=3_images \
		IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_PREFIX=$(FLOW_WORK)/reports/asap7/jayapura_eq/$(FLOW_VARIANT)/3_place

# Clock tree and its timing repair, then shift-mode hold repair in a session of its own
# The functional and shift constraints cannot share a session, because each sets port budgets with
# reference pins on the same ports.
cts: place-report
	$(MAKE) --no-print-directory do-cts

do-cts:
	$(ORFS) do-4_1_cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $(FLOW_RESULTS)/4_cts.odb

# Global and detailed routing, fill cells, then the setup ECO
route: cts
	$(MAKE) --no-print-directory do-route

do-route:
	$(ORFS) do-route
	$(MAKE) --no-print-directory do-setup-eco

# Swap cells of the worst setup paths to SLVT on the routed design, with extracted parasitics
# Each run starts from the router's database, so it can be repeated.
do-setup-eco:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_eco_extract.tcl RUN_LOG_NAME_STEM=5_4_setup_eco_extract
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/setup_eco.tcl RUN_LOG_NAME_STEM=5_4_setup_eco
	cp $(FLOW_RESULTS)/5_4_setup_eco.odb $(FLOW_RESULTS)/5_route.odb

# Final database, parasitics and reports
finish: route
	$(MAKE) --no-print-directory do-finish

do-finish:
	$(ORFS) do-finish

# Layout stream
gds: finish
	$(ORFS) do-gds

# Draw the routed design without a display, from the existing final database
route-images:
	QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/images.tcl RUN_LOG_NAME_STEM=6_images \
		IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE_PREFIX=$(FLOW_WORK)/reports/asap7/jayapura_eq/$(FLOW_VARIANT)/6_final

# Compare two builds stage by stage: make compare-builds BUILD_A=<build folder> BUILD_B=<build folder>
compare-builds:
	bash scripts/compare_builds.sh $(BUILD_A) $(BUILD_B) $(FLOW_VARIANT)

# Run one ORFS step again from the saved database of the step before it (redo-3_4_place_resized).
redo-%:
	$(ORFS) do-$*

# Views for the project's own checks: the final database, its netlist and its parasitics
OWN_RESULTS := build/flow/results/asap7/jayapura_eq/$(FLOW_VARIANT)
RESET_XSIM_NETLIST := $(OWN_RESULTS)/6_final.v
SCAN_NETLIST := $(OWN_RESULTS)/6_final.v
CLOCK_DB := $(OWN_RESULTS)/6_final.odb
CLOCK_SPEF := $(OWN_RESULTS)/6_final.spef
FIGURES_DB := $(OWN_RESULTS)/6_final.odb

# Build B0 from its release commit (the start that [frozen] compares with), then every stage of C0 to
# the layout stream and the hand-off views, run the whole sign-off, then the project's own checks
# Both always run, and the target fails if either failed.
SIGNOFF_CONFIG ?= signoff/jayapura_eq_c0.toml
SIGNOFF_OUT ?= build/signoff_full
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run.
SIGNOFF_ARGS ?=
signoff: b0-start handoff
	$(MAKE) --no-print-directory signoff-layout

# The whole sign-off run and the own checks on the variant's existing layout
signoff-layout:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) --out $(SIGNOFF_OUT) -j $(FLOW_CORES) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Enable slack of every clock gate at the slow corner with placement parasitics: make gate-timing
# GATE_STAGE=3_place (ideal clocks) or GATE_STAGE=4_cts (the built tree)
GATE_STAGE ?= 4_cts
gate-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/gate_timing.tcl RUN_LOG_NAME_STEM=$(GATE_STAGE)_gate_timing \
		REPORT_ODB=$(GATE_STAGE).odb REPORT_SDC=$(GATE_STAGE).sdc \
		REPORT_PARASITICS=placement \
		REPORT_CLOCKS=$(if $(filter 3_place,$(GATE_STAGE)),ideal,propagated) \
		| grep "^Gate timing:\\|slack\\|Startpoint\\|Endpoint"
