# Jayapura-EQ scan shift mode

# Shift clock
# The tester drives both clock ports from one 100 MHz source, so they are timed as one clock.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Test controls
# Shift mode holds scan_en high and lets the tester drive both resets directly.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Tester inputs and outputs
set tester_edge [at_mean_arrival scan_clk]
set tester_inputs [get_ports {rst_n ring_rst_n in_* ring_in_* scan_in*}]
set tester_outputs [get_ports {out_* ring_out_* scan_out*}]
set_input_delay {*}$tester_edge -max 5000 $tester_inputs
set_input_delay {*}$tester_edge -min 0 $tester_inputs
set_output_delay {*}$tester_edge -max 5000 $tester_outputs
set_output_delay {*}$tester_edge -min 0 $tester_outputs
