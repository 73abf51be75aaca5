# Jayapura-EQ hand-off view constraints

# Clocks of the functional mode
create_clock -name clk -period 976.5625 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_propagated_clock [all_clocks]

# Test controls
# Functional mode holds scan shift and the reset bypass off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
