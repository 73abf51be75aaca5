# Jayapura-EQ physical flow

ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif

FLOW_VARIANT ?= base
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

# Run one ORFS step again from the saved database of the step before it (redo-3_4_place_resized).
redo-%:
	$(ORFS) do-$*
