# Stepping B1: metal-only patch and incremental route on B0's final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design b1_start.odb b1_start.sdc
set block [ord::get_db_block]
set thread_count $::env(B1_THREADS)
set_thread_count $thread_count
source $::env(B1_EDITS)

proc b1_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "b1 route: net $name not found"
  }
  return $net
}

proc b1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "b1 route: instance $name not found"
  }
  return $inst
}

# Start the incremental route with the routing settings of the floorplan
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Create the patch's nets
foreach name $b1_new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "b1 route: net $name exists already"
  }
  odb::dbNet_create $block $name
}

# Release dont_touch on the cells and nets of the edits, and set it again after them
set held {}
proc b1_release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}

# Connect the spares, move the loads and the revision bit
set changed [dict create]
foreach {inst_name pin_name net_name} $b1_connections {
  set inst [b1_inst $inst_name]
  b1_release $inst
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "b1 route: pin $inst_name/$pin_name not found"
  }
  set net [b1_net $net_name]
  b1_release $net
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $net_name} {
    continue
  }
  if {$old ne "NULL"} {
    b1_release $old
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
}
foreach {inst_name pin_name} $b1_released {
  set inst [b1_inst $inst_name]
  b1_release $inst
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    b1_release $old
    dict set changed [$old getName] 1
    $iterm disconnect
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "b1 route: [llength $b1_new_nets] nets created, [dict size $changed] nets changed"

# The netlist alone, for an early equivalence check
if {[env_var_exists_and_non_empty B1_EDIT_ONLY]} {
  write_db $::env(B1_EDIT_ONLY)
  exit
}

# Destroy the changed nets' wires, so that the router routes them again
proc b1_destroy {names} {
  set count 0
  foreach name $names {
    set net [b1_net $name]
    if {[$net getSigType] in {POWER GROUND}} {
      error "b1 route: supply net $name in the change"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}
# Nets at pins that stopped an earlier run on DRT-1231 lose their wires from the start
set handle [open $::env(B1_ACCESS_NETS) r]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    b1_net $line
    dict set changed $line 1
    puts "b1 route: $line rerouted for an earlier DRT-1231"
  }
}
close $handle
set rerouted [dict keys $changed]
puts "b1 route: wires of [b1_destroy $rerouted] nets destroyed"
global_route -end_incremental

# Route, and on a pin without access the nets at that pin's instance lose their wires too
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(B1_ROUTE_ITERATIONS)]
if {[env_var_exists_and_non_empty dbProcessNode]} {
  lappend drt_args -db_process_node $::env(dbProcessNode)
}
set retries 0
set b1_access_pins {}
while {1} {
  set start [clock seconds]
  set drt_log $::env(REPORTS_DIR)/b1_route_$retries.log
  log_begin $drt_log
  set failed [catch {detailed_route {*}$drt_args} message]
  log_end
  puts "b1 route: detailed route [expr {[clock seconds] - $start}] s, [expr {$failed ? "stopped" : "finished"}]"
  if {!$failed} {
    break
  }
  # The error names its pin only in the log
  set handle [open $drt_log r]
  set log [read $handle]
  close $handle
  set pins {}
  foreach {- pin_path} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    lappend pins $pin_path
  }
  set pins [lsort -unique $pins]
  if {![regexp {DRT-1231} $message] || [llength $pins] == 0} {
    error "b1 route: detailed route stopped: $message"
  }
  incr retries
  if {$retries > $::env(B1_RETRIES)} {
    error "b1 route: still stopped on DRT-1231 after $retries retries"
  }

  # Nets at the pins without access
  set extra {}
  foreach pin_path $pins {
    set split [string last / $pin_path]
    set inst [$block findInst [string range $pin_path 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      error "b1 route: DRT-1231 names $pin_path, which is not in the design"
    }
    set iterm [$inst findITerm [string range $pin_path [expr {$split + 1}] end]]
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $changed [$net getName]]} {
      lappend extra [$net getName]
      dict set changed [$net getName] 1
      lappend ::b1_access_pins $pin_path
      puts "b1 route: DRT-1231 at $pin_path, net [$net getName]"
    }
  }
  if {[llength $extra] == 0} {
    error "b1 route: DRT-1231 without a pin that names new nets: $message"
  }
  global_route -start_incremental
  puts "b1 route: retry $retries, wires of [b1_destroy $extra] more nets destroyed: $extra"
  global_route -end_incremental
}

# Record the rerouted nets and write the database of the variant
set out [open $::env(B1_REROUTED) w]
puts $out "# Nets whose wires the stepping B1 route destroyed and routed again, written by flow/b1_route.tcl"
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out
puts "b1 route: [dict size $changed] nets rerouted, $retries retries, pins without access: $b1_access_pins"
check_antennas -report_file $::env(REPORTS_DIR)/b1_antennas.log
if {![design_is_routed]} {
  error "b1 route: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
