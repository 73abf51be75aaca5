# Jayapura-EQ functional mode

# Core clock
create_clock -name clk -period 976.5625 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Test controls
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Element input from the frame memory
set core_edge [at_mean_arrival clk]
set_input_delay {*}$core_edge -max 440 [get_ports in_*]
set_input_delay {*}$core_edge -min 0 [get_ports in_*]

# Equalized output to the demapper
set_output_delay {*}$core_edge -max 390 [get_ports out_*]
set_output_delay {*}$core_edge -min 0 [get_ports out_*]

# Register ring
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# Reset inputs
# Both resets are asynchronous at the port and reach only the first stage of their own
# reset synchronizer here, so each is bounded by its domain's period and has no hold check.
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Scan ports
# Scan data is idle while scan_en is held at 0, so the ports only need a bound to stay constrained.
set_max_delay -ignore_clock_latency 976.5625 -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay -ignore_clock_latency 976.5625 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Core and ring crossings
# The bridge handshake and the core reset state pass through two-flop synchronizers, and the
# request and response words are held stable while they are sampled. One core period bounds
# the skew between each word and its request or acknowledge, and hold is not meaningful.
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 976.5625 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
