# Project checks beside signoff

SHELL := /bin/bash

OWN_RESULTS ?= build/flow/results/asap7/jayapura_eq/$(or $(FLOW_VARIANT),base)
OWN_OUT ?= build/own_checks

# Four-state reset simulation on the RTL, then on a netlist (empty: RTL only)
RESET_XSIM_DESIGN ?= design.json
RESET_XSIM_NETLIST ?= $(OWN_RESULTS)/6_final.v

# Scan shift simulation on the stitched netlist
SCAN_NETLIST ?= $(OWN_RESULTS)/6_final.v
SCAN_CHAINS ?= 16

# Clock report on the routed database, at each mode and corner
CLOCK_DB ?= $(OWN_RESULTS)/6_final.odb
CLOCK_SPEF ?= $(OWN_RESULTS)/6_final.spef
CLOCK_MODES ?= func shift
CLOCK_CORNERS ?= slow fast typ
MEMORY_CLOCK_DELAY_FILE ?= flow/memory_clock_delay.tcl

# Layout figures
FIGURES_DB ?= $(OWN_RESULTS)/6_final.odb
HOLD_BUFFER_PATTERN ?= ^hold[0-9]+$$
# The outline is sized so that the placed design, before the clock tree, sits at the
# specification's starting utilization of 52%; the final figure is only reported.
PLACED_DB ?= $(dir $(FIGURES_DB))3_place.odb
START_UTILIZATION_LOW ?= 51
START_UTILIZATION_HIGH ?= 53

.PHONY: own-checks reset-xsim scan-sim clock-report layout-figures revision-check spare-check spare-picture

# Run every check and fail at the end if any failed
own-checks:
	@failed=""; \
	for check in reset-xsim scan-sim clock-report layout-figures revision-check spare-check; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks: FAIL:$$failed"; exit 1; fi; \
	echo "own-checks: PASS"

reset-xsim:
	@status=0; \
	bash scripts/reset_xsim.sh --design $(RESET_XSIM_DESIGN) --out $(OWN_OUT)/reset_xsim/rtl || status=1; \
	if [ -n "$(RESET_XSIM_NETLIST)" ]; then \
	  bash scripts/reset_xsim.sh --design $(RESET_XSIM_DESIGN) --netlist $(RESET_XSIM_NETLIST) --out $(OWN_OUT)/reset_xsim/netlist || status=1; \
	fi; \
	exit $$status

scan-sim:
	bash scripts/scan_shift_sim.sh --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --out $(OWN_OUT)/scan_sim

# The slow corner in functional mode gives the hand-off clock report (func_slow.rpt) and
# holds the tree to its limits.
clock-report:
	@set -o pipefail; \
	mkdir -p $(OWN_OUT)/clock_report; \
	failed=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    limits=0; \
	    if [ $$mode = func ] && [ $$corner = slow ]; then limits=1; fi; \
	    run=$(OWN_OUT)/clock_report/$${mode}_$${corner}; \
	    echo "clock-report: mode $$mode, corner $$corner, log $$run.log"; \
	    CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_SDC=constraints/$$mode.sdc \
	    CLOCK_MODE=$$mode CLOCK_CORNER=$$corner CLOCK_LIMITS=$$limits \
	    MEMORY_CLOCK_DELAY_FILE=$(MEMORY_CLOCK_DELAY_FILE) CLOCK_OUT=$$run.rpt \
	    openroad -exit -no_init scripts/clock_report.tcl 2>&1 | tee $$run.log | { grep "clock-report:\|FAIL" || true; } \
	      || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-report: FAIL:$$failed"; exit 1; fi; \
	echo "clock-report: PASS"

layout-figures:
	FIGURES_DB=$(FIGURES_DB) HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' SCAN_CHAINS=$(SCAN_CHAINS) \
	openroad -exit -no_init scripts/layout_figures.tcl
	FIGURES_DB=$(PLACED_DB) HOLD_BUFFER_PATTERN='$(HOLD_BUFFER_PATTERN)' SCAN_CHAINS=$(SCAN_CHAINS) \
	UTILIZATION_LOW=$(START_UTILIZATION_LOW) UTILIZATION_HIGH=$(START_UTILIZATION_HIGH) \
	openroad -exit -no_init scripts/layout_figures.tcl

# Binding list of a metal-only change, read by the revision and spare checks (empty: no change)
SPARE_BINDING ?=
BINDING_OPTION = $(if $(SPARE_BINDING),--binding $(SPARE_BINDING))

# Revision cells: all eight pairs side by side with the RTL's bits, and the check itself seen to fail on
# a copy of the same layout without the opposite cell of bit 3, and on a binding list that moves the
# wrong bit
REVISION_DB ?= $(OWN_RESULTS)/6_final.odb
revision-check:
	mkdir -p $(OWN_OUT)/revision
	openroad -python -exit -no_splash scripts/revision_check.py --db $(REVISION_DB) $(BINDING_OPTION)
	FAULT_IN=$(REVISION_DB) FAULT_OUT=$(OWN_OUT)/revision/without_opposite.odb \
	  openroad -exit -no_init -no_splash tests/own/drop_opposite.tcl
	@openroad -python -exit -no_splash scripts/revision_check.py --db $(OWN_OUT)/revision/without_opposite.odb \
	  $(BINDING_OPTION) > $(OWN_OUT)/revision/without_opposite.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "revision-check: FAIL: bit 3: no opposite cell" $(OWN_OUT)/revision/without_opposite.log; then \
	  echo "revision-check: fails on the layout without the opposite cell of bit 3, as it must"; \
	else \
	  cat $(OWN_OUT)/revision/without_opposite.log; \
	  echo "revision-check: FAIL: exit $$status on the layout without the opposite cell of bit 3"; exit 1; \
	fi
	@if [ -z "$(SPARE_BINDING)" ]; then \
	  echo "revision-check: no binding list (SPARE_BINDING), so no run on a wrong binding"; exit 0; \
	fi; \
	wrong=$(OWN_OUT)/revision/wrong_binding.csv; \
	python3 tests/own/wrong_binding.py --kind revision $(SPARE_BINDING) $$wrong || exit 1; \
	openroad -python -exit -no_splash scripts/revision_check.py --db $(REVISION_DB) --binding $$wrong \
	  > $(OWN_OUT)/revision/wrong_binding.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF -f $$wrong.expect $(OWN_OUT)/revision/wrong_binding.log; then \
	  echo "revision-check: fails on the binding list that moves the wrong bit, as it must"; \
	else \
	  cat $(OWN_OUT)/revision/wrong_binding.log; \
	  echo "revision-check: FAIL: exit $$status on the binding list that moves the wrong bit"; exit 1; \
	fi

# Spare cells: every group complete, tied and dont_touch as planned, flip-flops behind their region's
# closed clock gate and on the chains, used spares as bound, and the list that the hand-off carries.
# The check is also seen to fail on a layout with one spare clock gate opened outside a binding list,
# and on a binding list that names the wrong spare.
SPARE_DB ?= $(OWN_RESULTS)/6_final.odb
spare-check:
	mkdir -p $(OWN_OUT)/spare
	openroad -python -exit -no_splash scripts/spare_cells.py --db $(SPARE_DB) --out $(OWN_OUT)/spare_cells.csv $(BINDING_OPTION)
	FAULT_IN=$(SPARE_DB) FAULT_OUT=$(OWN_OUT)/spare/open_gate.odb \
	  openroad -exit -no_init -no_splash tests/own/open_spare_gate.tcl > $(OWN_OUT)/spare/open_gate_fault.log 2>&1
	@openroad -python -exit -no_splash scripts/spare_cells.py --db $(OWN_OUT)/spare/open_gate.odb $(BINDING_OPTION) \
	  --out $(OWN_OUT)/spare/open_gate_cells.csv > $(OWN_OUT)/spare/open_gate.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q "spare-cells: FAIL: spare_gate_0_enable/D is not on its tie spare_gate_0_tiehi" $(OWN_OUT)/spare/open_gate.log; then \
	  echo "spare-check: fails on the layout with spare_gate_0 opened outside a binding list, as it must"; \
	else \
	  cat $(OWN_OUT)/spare/open_gate.log; \
	  echo "spare-check: FAIL: exit $$status on the layout with spare_gate_0 opened"; exit 1; \
	fi
	@if [ -z "$(SPARE_BINDING)" ]; then \
	  echo "spare-check: no binding list (SPARE_BINDING), so no run on a wrong binding"; exit 0; \
	fi; \
	wrong=$(OWN_OUT)/spare/wrong_binding.csv; \
	python3 tests/own/wrong_binding.py --kind spare $(SPARE_BINDING) $$wrong || exit 1; \
	openroad -python -exit -no_splash scripts/spare_cells.py --db $(SPARE_DB) --binding $$wrong \
	  --out $(OWN_OUT)/spare/wrong_binding_cells.csv > $(OWN_OUT)/spare/wrong_binding.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -qF -f $$wrong.expect $(OWN_OUT)/spare/wrong_binding.log; then \
	  echo "spare-check: fails on the binding list that names the wrong spare, as it must"; \
	else \
	  cat $(OWN_OUT)/spare/wrong_binding.log; \
	  echo "spare-check: FAIL: exit $$status on the binding list that names the wrong spare"; exit 1; \
	fi

# Routed layout with the spare cells marked, from the GDS and the spare list
SPARE_PICTURE ?= $(OWN_OUT)/spare_cells.png
spare-picture: spare-check
	$(PYTHON_EXE) scripts/spare_picture.py $(OWN_RESULTS)/6_final.gds $(OWN_OUT)/spare_cells.csv $(SPARE_PICTURE)
