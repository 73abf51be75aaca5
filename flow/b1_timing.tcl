# Stepping B1: slow-corner timing of the patch's paths before the route

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]
if {[llength $::env(CORNERS)] != 1} {
  error "b1 timing: time one corner a session, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(B1_TIMING_DB)
set ::clock_tree_built 1
read_sdc $::env(B1_TIMING_SDC)
set_propagated_clock [all_clocks]

# Estimate every net from placement; the patch's nets have no wires yet
source [file join [file dirname [info script]] parasitics.tcl]
estimate_parasitics -placement

# Report the worst paths through the patch's nets and the moved pins
source $::env(B1_EDITS)
set points {}
foreach {inst_name pin_name net_name} $b1_connections {
  lappend points $net_name
}
set nets [get_nets [lsort -unique $points]]
set worst {}
foreach side {max min} {
  report_checks -through $nets -path_delay $side -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
  set paths [find_timing_paths -through $nets -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "b1 timing: no $side path through the patch"
  }
  set least ""
  foreach path $paths {
    if {$least eq "" || [$path slack] < [$least slack]} {
      set least $path
    }
  }
  set slack [format %.1f [sta::time_sta_ui [$least slack]]]
  puts "b1 timing: [file rootname [file tail $::env(B1_TIMING_SDC)]] $corner [expr {$side eq "min" ? "hold" : "setup"}] $slack ps at [get_full_name [$least pin]], [llength $paths] endpoints through the patch"
}
