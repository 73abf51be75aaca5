# Shift-mode hold repair

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]
read_db $::env(RESULTS_DIR)/4_1_cts.odb

# Read the shift-mode constraints on the built tree
# Both clock ports carry one 10 ns clock here, so paths between the ring and core trees are timed for hold.
set ::clock_tree_built 1
if {![file exists $::env(SHIFT_SDC_FILE)]} {
  error "Shift hold: $::env(SHIFT_SDC_FILE) not found"
}
source $::env(SHIFT_SDC_FILE)

# Repair the tester inputs to 10 ps more than the margin, and the scan inputs to 25 ps more
# Their budgets count from the register nearest the mean clock arrival, so an input into a late register
# loses the difference at sign-off: on A0, scan_in[11] had 20 ps here and +3.0 ps at sign-off, and on
# the first C0 layout scan_in[14] went into a register 28.5 ps later than its reference and missed by
# 1.8 ps with 10 ps more than the margin. A scan input feeds one register through one buffer, so the
# wider margin costs a few buffers.
set_input_delay {*}$tester_edge -min -10 $tester_inputs
set_input_delay {*}$tester_edge -min -25 [get_ports scan_in*]

source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

puts "Shift hold: before repair"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1

# Repair hold only, with a margin for the routed wires
# Shift setup has nearly the whole 10 ns cycle to spare, so the wider margin costs only buffers.
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Shift hold: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end -digits 1
report_checks -path_delay min -scenes slow -group_path_count 3 -format end -digits 1

write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
