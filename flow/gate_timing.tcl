# Clock-gate enable timing

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
if {$::env(REPORT_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
if {$::env(REPORT_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}
puts "Gate timing: $::env(REPORT_ODB), slow corner, $::env(REPORT_PARASITICS) parasitics, $::env(REPORT_CLOCKS) clocks"

# List each gate's enable slack and the arrival of its clock pin
set rows {}
foreach inst [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $inst ref_name]]} continue
  set name [get_full_name $inst]
  set path [lindex [find_timing_paths -to [get_pins $name/ENA] -path_delay max -scenes slow] 0]
  if {$path eq ""} {
    puts "Gate timing: FAIL $name/ENA has no timed path"
    continue
  }
  lappend rows [list $name [get_property $path slack] [get_full_name [get_property $path startpoint]]]
}
foreach row [lsort -real -index 1 $rows] {
  lassign $row name slack start
  puts [format "Gate timing: %-56s slack %7.1f ps  from %s" $name $slack $start]
}
puts "Gate timing: [llength $rows] gates"

# Worst enable path in full
report_checks -path_delay max -scenes slow -to [get_pins -of_objects [get_cells -hierarchical *] -filter "name == ENA"] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1
