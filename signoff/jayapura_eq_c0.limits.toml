# Jayapura-EQ stepping C0: the specification's limits, with power and static IR at full load
kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# memory power assumed for IR analysis
# Power and static IR are taken at full load: the workload run's traffic window, from its
# FIGURE traffic_start_ns (before the first of 16 full minislots at 288-cycle spacing) to its
# FIGURE traffic_end_ns (after the last output), not averaged over power-on and ring programming.
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_256x32 = 0.8
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# core clock, 1.024 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9765625
uncertainty_ns = [0.008, 0.030]

# register ring clock, 100 MHz, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# element input from the frame memory
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.440]

# equalized output to the demapper
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.390]

# register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port during scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one estimate every two cycles, from the workload run's FIGURE elements_per_kcycle
[[goal]]
figure = "bench_elements_per_kcycle"
min = 500

# latency at most 144 x 12 / lanes + 22 cycles, from FIGURE latency_cycles and FIGURE lanes
# The bound of 0.99 allows the whole cycle that 1728 / 7 lanes rounds up to.
[[goal]]
figure = "latency_over_limit_cycles"
value = "bench_latency_cycles - 22 - 1728 / bench_lanes"
max = 0.99

# outline fixed at RTL freeze from 52% utilization: die 273.24 x 138.24 um, core 268.92 x 133.92 um
[[goal]]
figure = "die_area_um2"
min = 37772
max = 37774

[[goal]]
figure = "core_area_um2"
min = 36013
max = 36015
