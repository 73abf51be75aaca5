# Release 1.3 (stepping B1) in its configuration phase: power and static IR on the workload run's
# window from its start to its FIGURE traffic_start_ns (power-on and ring programming, core idle).
# Run from a checkout of release 1.3's commit by make b1-power (flow/power.mk).
include = "signoff/jayapura_eq_b1.toml"
name = "jayapura_eq_b1_idle"

[power]
to_ns = "traffic_start_ns"
