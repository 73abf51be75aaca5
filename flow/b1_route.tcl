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

proc b1_fill_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [string match FILLER_* [$inst getName]]} {
      lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return [lsort $cells]
}

proc b1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "b1 route: instance $name not found"
  }
  return $inst
}

# Take the fill out while routing and put it back after
# B0's own route ran before its fill was placed, so the change is routed the same way. The filler
# placement is deterministic, so the same fill comes back in the same places under the same names. The
# router's first pass finds 496 violations with the fill in or out, so the fill is not their cause.
set fill_before [b1_fill_cells $block]
remove_fillers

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
proc b1_read_lines {file} {
  set lines {}
  if {[file exists $file]} {
    set handle [open $file r]
    foreach line [split [read $handle] "\n"] {
      set line [string trim $line]
      if {$line ne "" && ![string match #* $line]} {
        lappend lines $line
      }
    }
    close $handle
  }
  return $lines
}
foreach name [b1_read_lines $::env(B1_ACCESS_NETS)] {
  b1_net $name
  dict set changed $name 1
  puts "b1 route: $name rerouted for a DRT-1231 of an earlier build"
}
foreach pin_path [b1_read_lines $::env(B1_ACCESS_PINS)] {
  set split [string last / $pin_path]
  set iterm [[b1_inst [string range $pin_path 0 [expr {$split - 1}]]] findITerm [string range $pin_path [expr {$split + 1}] end]]
  set net [$iterm getNet]
  dict set changed [$net getName] 1
  puts "b1 route: [$net getName] rerouted for DRT-1231 at $pin_path"
}
set rerouted [dict keys $changed]
puts "b1 route: wires of [b1_destroy $rerouted] nets destroyed"
global_route -end_incremental

# Route
# On a pin without access (DRT-1231) the router stops; make runs the route again with the net at that
# pin among the destroyed ones (B1_ACCESS_PINS).
set drt_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1 \
  -droute_end_iter $::env(B1_ROUTE_ITERATIONS)]
set start [clock seconds]
detailed_route {*}$drt_args
puts "b1 route: detailed route [expr {[clock seconds] - $start}] s"

# Put the fill back, as B0 has it
filler_placement $::env(FILL_CELLS)
set fill_after [b1_fill_cells $block]
if {$fill_after ne $fill_before} {
  error "b1 route: the fill placed again differs from B0's ([llength $fill_after] cells, B0 [llength $fill_before])"
}
puts "b1 route: [llength $fill_after] fill cells placed again as in B0"
global_connect

# Record the rerouted nets and write the database of the variant
set out [open $::env(B1_REROUTED) w]
puts $out "# Nets whose wires the stepping B1 route destroyed and routed again, written by flow/b1_route.tcl"
foreach name [lsort [dict keys $changed]] {
  puts $out $name
}
close $out
puts "b1 route: [dict size $changed] nets rerouted"
check_antennas -report_file $::env(REPORTS_DIR)/b1_antennas.log
if {![design_is_routed]} {
  error "b1 route: design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
