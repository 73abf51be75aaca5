# Release 1.3 (stepping B1) measured at full load: power and static IR on the workload run's traffic
# window, from its FIGURE traffic_start_ns to its FIGURE traffic_end_ns, as stepping C0's limits take
# them. Run from a checkout of release 1.3's commit by make b1-power (flow/power.mk).
include = "signoff/jayapura_eq_b1.toml"
name = "jayapura_eq_b1_traffic"

[power]
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"
