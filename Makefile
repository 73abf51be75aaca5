# Jayapura-EQ

SHELL := /bin/bash
CONFIG := signoff/jayapura_eq_c0.toml
THREADS ?= 8
export FLOW_HOME ?= /opt/orfs/flow
export PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: ci lint model cases bench mutants lanes early memory-clock-delay assertions assertions-mutants bridge-unit

# landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# RTL lint
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module jayapura_eq scripts/lint.vlt \
	  $$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x128.v \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x32.v \
	  tb/models/icg_model.v tb/models/tie_models.v

# reference model checks
model:
	python3 model/test_model.py

# bench vectors from the reference model
cases:
	python3 scripts/make_cases.py

# bench, lock and design checks
bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff_bench -j $(THREADS)

# bench with coverage and mutants
mutants:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_mutants -j $(THREADS)

# estimator assertions, outside the bench
assertions:
	bash scripts/assertion_sim.sh --jobs $(THREADS)

# each surviving mutant's mutation against its assertion
assertions-mutants:
	bash scripts/assertion_sim.sh --mutants --jobs $(THREADS)

# bridge core alone, with ring and core resets during held memory accesses, then on its mutant
bridge-unit:
	bash scripts/bridge_unit_sim.sh --out build/bridge_unit
	bash scripts/bridge_unit_sim.sh --mutant --out build/bridge_unit

# bench at LANES 6, 7 and 8
lanes:
	bash scripts/check_lanes.sh

# memory internal clock delay estimates for the tree and the clock report
memory-clock-delay:
	mkdir -p build/memory_clock_delay
	MEMORY_CLOCK_OUT=build/memory_clock_delay/memory_clock_delay.tcl sta -no_splash -exit scripts/memory_clock_delay.tcl
	cp build/memory_clock_delay/memory_clock_delay.tcl flow/memory_clock_delay.tcl

# flow stages
-include flow/flow.mk
-include flow/handoff.mk

-include flow/metal.mk
-include flow/c0.mk

# constraints and taps on the globally placed design
early: check-global-place
	signoff run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early -j $(THREADS)

# the project's own checks
-include scripts/own_checks.mk
