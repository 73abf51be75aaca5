# Stepping C0: a new base on B1's function, with B0's ports, pins and outline

# B0's final database, built from the release 1.2 commit in a worktree of its own
B0_COMMIT := 37fdfdf
B0_TREE := build/b0/src
B0_RESULTS := $(B0_TREE)/build/flow/results/asap7/jayapura_eq/b0
B0_START := $(B0_RESULTS)/6_final.odb

.PHONY: b0-start b1-power c0-power
b0-start: $(B0_START)
$(B0_START):
	rm -rf $(B0_TREE)
	git worktree prune
	git worktree add --detach $(B0_TREE) $(B0_COMMIT)
	$(MAKE) --no-print-directory -C $(B0_TREE) finish

# Release 1.3's power and static IR on the traffic window, the idle phase and the whole workload run
# The layout is rebuilt from its commit in a worktree (make signoff there, about 105 minutes) unless
# B1_BUILD names the build folder of a finished one.
B1_COMMIT := 17619fa
B1_TREE := build/b1/src
B1_BUILD ?=
B1_POWER_OUT := build/b1/power
b1-power:
	rm -rf $(B1_TREE)
	git worktree prune
	git worktree add --detach $(B1_TREE) $(B1_COMMIT)
	mkdir -p $(B1_TREE)/signoff/measure $(B1_POWER_OUT)
	cp signoff/measure/b1_traffic.toml signoff/measure/b1_idle.toml $(B1_TREE)/signoff/measure/
	if [ -n "$(B1_BUILD)" ]; then ln -s $(abspath $(B1_BUILD)) $(B1_TREE)/build; else $(MAKE) --no-print-directory -C $(B1_TREE) signoff; fi
	cd $(B1_TREE) && signoff run signoff/measure/b1_traffic.toml --only power,ir --out $(CURDIR)/$(B1_POWER_OUT)/traffic -j 4
	cd $(B1_TREE) && signoff run signoff/measure/b1_idle.toml --only power,ir --out $(CURDIR)/$(B1_POWER_OUT)/idle -j 4
	cd $(B1_TREE) && signoff run signoff/jayapura_eq_b1.toml --only power,ir --out $(CURDIR)/$(B1_POWER_OUT)/whole -j 4
	for window in traffic idle whole; do \
	  python3 scripts/power_breakdown.py --netlist $(B1_TREE)/build/flow/results/asap7/jayapura_eq/b1/6_final.v \
	    --instances $(B1_POWER_OUT)/$$window/power/instances.tsv --report $(B1_POWER_OUT)/$$window/report.json \
	    > $(B1_POWER_OUT)/$$window.txt || exit 1; \
	done

# Power breakdown of the judged layout on the traffic window, from the sign-off run's power check
power-breakdown:
	python3 scripts/power_breakdown.py --netlist $(OWN_RESULTS)/6_final.v \
	  --instances $(SIGNOFF_OUT)/power/instances.tsv --report $(SIGNOFF_OUT)/report.json

# C0's power and static IR on the traffic window (the sign-off configuration), the idle phase and
# the whole workload run, on the layout that make signoff-layout judges; the idle and whole-run
# configurations are written into the output folder by scripts/window_config.py
C0_POWER_OUT := build/c0_power
c0-power:
	rm -rf $(C0_POWER_OUT)
	mkdir -p $(C0_POWER_OUT)
	python3 scripts/window_config.py --config $(CONFIG) --window idle --out $(C0_POWER_OUT)/config
	python3 scripts/window_config.py --config $(CONFIG) --window whole --out $(C0_POWER_OUT)/config
	signoff run $(CONFIG) --only power,ir --out $(C0_POWER_OUT)/traffic -j 4
	signoff run $(C0_POWER_OUT)/config/jayapura_eq_c0_idle.toml --only power,ir --out $(C0_POWER_OUT)/idle -j 4
	signoff run $(C0_POWER_OUT)/config/jayapura_eq_c0_whole.toml --only power,ir --out $(C0_POWER_OUT)/whole -j 4
	for window in traffic idle whole; do \
	  python3 scripts/power_breakdown.py --netlist $(OWN_RESULTS)/6_final.v \
	    --instances $(C0_POWER_OUT)/$$window/power/instances.tsv --report $(C0_POWER_OUT)/$$window/report.json \
	    > $(C0_POWER_OUT)/$$window.txt || exit 1; \
	done
