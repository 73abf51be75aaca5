# Jayapura-EQ flow settings

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = jayapura_eq
export DESIGN_NICKNAME = jayapura_eq

# Sources, in the order of the design description
DESIGN_FILES := $(shell cd $(PROJECT_ROOT) && $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export FUNC_SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export SHIFT_SDC_FILE = $(PROJECT_ROOT)/constraints/shift.sdc

# Memory macros
MEMORY_CELLS = fakeram_256x128 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach cell,$(MEMORY_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
export ADDITIONAL_LIBS = $(foreach cell,$(MEMORY_CELLS),$(PLATFORM_DIR)/lib/NLDM/$(cell).lib)

# Libraries and corners
# LVT comes first, so flip-flops and clock gates are LVT; the clock tree names its own buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map and the generic ABC pass give slow multipliers at this clock.
export ABC_CLOCK_PERIOD_IN_PS = 976
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Floorplan
# The core height is a multiple of 2.16 um, the least common multiple of the row height and the M4
# track pitch, so that memories flush with the north edge have their M4 pins on tracks. Off-track
# pins left some memory edges unroutable (DRT-0255).
export DIE_AREA = 0 0 273.24 138.24
export CORE_AREA = 2.16 2.16 271.08 136.08
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare-cell groups on a grid of 16 by 8 points over the core (16.8 by 16.7 um), added ahead of scan
# stitching; a point on a memory moves to the memory's nearest edge.
export SPARE_GRID = 16 8
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl

# Wire estimates, with the clock tree on M5
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Clock tree
# Timing repair follows in the hook, once the memory clocks hang on the tree and the port budgets
# count from the built tree's mean arrival.
# SLVT buffers only, BUFx12 at the leaves, and clock gates clustered in small groups on their own tree
# so that the gated branches arrive together with the free ones. The register tree is eight buffer
# stages deep, and with LVT buffers each stage took 39 to 52 ps at the slow corner, which set the
# latest register at 347.6 ps on A0. SLVT buffers leave a metal-only change headroom under 350 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -macro_clustering_size 8 -macro_clustering_max_diameter 60 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
# Memory internal clock delay estimates, written by make memory-clock-delay
export MEMORY_CLOCK_DELAY_FILE = $(FLOW_DIR)/memory_clock_delay.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Timing repair
# Design repair keeps slew 25% under the limits, so that the extracted wires stay under them: a net of
# 58 loads repaired to the limit on estimates came out 2 to 8% over it after routing, and one of 124
# loads that the global-route repair left within 10% of it came out 10% over (0.353 ns, final3).
export SLEW_MARGIN = 25
# Both margins cover the difference between placement and extracted parasitics: a functional margin
# of 10 ps left -2.4 ps at memory inputs at the fast corner after extraction. Shift paths (scan inputs,
# chain links, ring-to-core words) have ample setup slack, so their margin is wider.
export HOLD_SLACK_MARGIN = 15
export SHIFT_HOLD_SLACK_MARGIN = 20
# Setup is repaired to 10 ps, the margin that the plan keeps for extraction: the first C0 layout was
# repaired to 0 and missed by 4.0 ps after routing, on the scheduler's tap select into every lane.
export SETUP_SLACK_MARGIN = 10
# After routing, the setup ECO swaps cells of the slow corner's worst paths to SLVT until they reach
# 12 ps on extracted parasitics, 2 ps over the plan's margin. The global-route estimate had put the
# second C0 layout's worst path (the bridge's read data) at +20.7 ps, and the extracted wires at +6.7.
# A swap is kept only if worst hold stays at its starting value or at the hold margin.
export ECO_SETUP_TARGET = 12
export ECO_HOLD_FLOOR = 15
export ECO_MAX_SWAPS = 40

# Routing layers
# Signals stay on M1 to M7, routed from M2 up, and M8 and M9 carry only the power mesh.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# Reports
# The stock metric reports take minutes a stage here; the flow's own hooks print the figures.
export SKIP_REPORT_METRICS = 1
