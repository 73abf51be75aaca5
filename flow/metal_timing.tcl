# Metal-only route: worst hold slack of a routed layout in one mode at one corner

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]
foreach name {METAL_TIMING_DB METAL_TIMING_SPEF METAL_TIMING_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    error "metal timing: $name is not set or its file is missing"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "metal timing: time one corner a session, as sign-off does, not $::env(CORNERS)"
}
set corner $::env(CORNERS)
read_db $::env(METAL_TIMING_DB)
read_spef -corner $corner $::env(METAL_TIMING_SPEF)

# Read the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(METAL_TIMING_SDC)
set_propagated_clock [all_clocks]

# Report the worst hold and setup paths
foreach side {min max} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$path slack] < [$worst slack]} {
      set worst $path
    }
  }
  if {$worst eq ""} {
    error "metal timing: no $side path"
  }
  set path $worst
  set slack [format %.1f [sta::time_sta_ui [$path slack]]]
  puts "metal timing: [file tail [file dirname $::env(METAL_TIMING_DB)]] [file rootname [file tail $::env(METAL_TIMING_SDC)]] $corner [expr {$side eq "min" ? "hold" : "setup"}] $slack ps at [get_full_name [$path pin]]"
}
