# Setup ECO on the routed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set start [clock seconds]

# Read the routed wires' parasitics, extracted by the step before
read_spef $::env(RESULTS_DIR)/5_4_setup_eco.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set target $::env(ECO_SETUP_TARGET)
set hold_floor $::env(ECO_HOLD_FLOOR)
set limit $::env(ECO_MAX_SWAPS)
puts "Setup ECO: slow-corner target $target ps, hold floor $hold_floor ps, at most $limit swaps"

# Swap a cell's threshold flavor for SLVT, which keeps its footprint, pins and wires
# Only the implant differs between flavors, so no cell moves and no net is rerouted.
proc eco_faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base flavor]} {
    return ""
  }
  set master [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

proc eco_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

# Worst setup path at the slow corner: its slack, endpoint and the cells that drive its data, from
# the endpoint back to the launching register
# A path object lives only until the next path query, so everything is read from it at once.
proc eco_worst_path {args} {
  set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    error "Setup ECO: no setup path found at the slow corner"
  }
  set path_end [lindex $paths 0]
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {![$pin is_driver] || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    lappend cells $inst
  }
  return [list [eco_ps [$path_end slack]] [get_full_name [$path_end pin]] $cells]
}

proc eco_hold_worst {} {
  set paths [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "Setup ECO: no hold path found"
  }
  return [eco_ps [[lindex $paths 0] slack]]
}

# Report the starting point
lassign [eco_worst_path] slack endpoint cells
set hold_start [eco_hold_worst]
set hold_limit [expr {min($hold_start, $hold_floor)}]
puts [format "Setup ECO: before, setup %.1f ps at %s, hold %.1f ps" $slack $endpoint $hold_start]

# Swap the cell of the worst path that gains it the most, until the target is met
set swaps 0
set refused [dict create]
while {$swaps < $limit} {
  lassign [eco_worst_path] slack endpoint cells
  if {$slack >= $target} {
    break
  }

  # Try each candidate and take it back
  set best ""
  set best_slack $slack
  foreach inst $cells {
    set faster [eco_faster_master $inst]
    if {$faster eq "" || [dict exists $refused [$inst getName]]} {
      continue
    }
    set old_master [$inst getMaster]
    $inst swapMaster $faster
    set trial [lindex [eco_worst_path -to $endpoint] 0]
    $inst swapMaster $old_master
    if {$trial > $best_slack + 0.05} {
      set best $inst
      set best_slack $trial
    }
  }
  if {$best eq ""} {
    puts "Setup ECO: no swap gains the path to $endpoint"
    break
  }

  # Keep the swap unless worst hold falls under the limit
  set old_master [$best getMaster]
  $best swapMaster [eco_faster_master $best]
  set hold [eco_hold_worst]
  if {$hold < $hold_limit} {
    $best swapMaster $old_master
    dict set refused [$best getName] 1
    puts [format "Setup ECO: %s kept as %s, hold would fall to %.1f ps" [$best getName] \
      [$old_master getName] $hold]
    continue
  }
  incr swaps
  puts [format "Setup ECO: %s %s to %s, %s from %.1f to %.1f ps" [$best getName] \
    [$old_master getName] [[$best getMaster] getName] $endpoint $slack $best_slack]
}

lassign [eco_worst_path] slack endpoint cells
puts [format "Setup ECO: after %d swaps, setup %.1f ps at %s, hold %.1f ps (%d s)" $swaps $slack \
  $endpoint [eco_hold_worst] [expr {[clock seconds] - $start}]]
if {$slack < $target} {
  puts "Setup ECO: the target was not reached"
}

if {[env_var_equals ECO_REPORT_ONLY 1]} {
  puts "Setup ECO: report only, no database written"
} else {
  orfs_write_db $::env(RESULTS_DIR)/5_4_setup_eco.odb
}
