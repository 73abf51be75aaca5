# Placed timing report

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

# Setup at the slow corner
puts "Placed timing: $::env(REPORT_ODB), slow corner, placement parasitics"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1

# Worst path of each group in full
report_checks -path_delay max -scenes slow -group_path_count 1 -fields {fanout cap slew} -digits 1

# Threshold mix and area
report_cell_usage -verbose
report_design_area
