# ECO E1 on the released layout

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]

foreach name {ECO_START ECO_PATCH_TCL ECO_REROUTE_MICRONS ECO_REROUTE_FANOUT ECO_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set start_db $::env(ECO_START)/6_final.odb
set start_spef $::env(ECO_START)/6_final.spef
foreach file [list $start_db $start_spef $::env(ECO_PATCH_TCL) $::env(ECO_START)/scan_chains.txt] {
  if {![file exists $file]} {
    error "ECO: $file not found"
  }
}
source $::env(ECO_PATCH_TCL)

read_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]
set eco_clock [clock seconds]
proc eco_report {when} {
  puts "ECO: $when ([expr {[clock seconds] - $::eco_clock}] s)"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_tns -min -digits 1
}

# Database name of a netlist name
# The database keeps the brackets of flattened names escaped, as the flow's netlists write them.
proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# Find a net or an instance by its netlist name, or stop
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "ECO: net $name not found"
  }
  return $net
}

proc eco_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "ECO: instance $name not found"
  }
  return $inst
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "ECO: cell $name not found"
  }
  return $master
}

# STA pin of a cell's pin
proc sta_pin {inst pin} {
  set found [get_pins -quiet "[$inst getName]/$pin"]
  if {$found eq ""} {
    error "ECO: pin [$inst getName]/$pin not found in the timing graph"
  }
  return $found
}

# Late rising clock arrival at a pin, in ps
proc clock_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {\(clock prop} [$path tag]]} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record the released cells and wires
set released {}
foreach inst [$block getInsts] {
  dict set released [$inst getName] [[$inst getMaster] getName]
}
set released_pins {}
foreach net [$block getNets] {
  dict set released_pins [$net getName] [llength [$net getITerms]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# Create the new nets, flip-flops and gates
set new_insts {}
foreach register $eco_registers {
  lassign $register name cell output
  odb::dbNet_create $block $output
  set inst [odb::dbInst_create $block [eco_master $cell] [db_name $name]]
  [$inst findITerm QN] connect [eco_net $output]
  lappend new_insts $inst
}
foreach cell $eco_cells {
  foreach pin [lindex $cell 2] {
    lassign $pin name kind value
    if {$kind eq "net" && [$block findNet $value] eq "NULL"} {
      odb::dbNet_create $block $value
    }
  }
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  foreach pin $pins {
    lassign $pin pin_name kind value
    if {$kind ne "net"} {
      error "ECO: $name/$pin_name needs a $kind, which the stage does not connect"
    }
    [$inst findITerm $pin_name] connect [eco_net $value]
  }
  lappend new_insts $inst
}
puts "ECO: [llength $eco_registers] flip-flops and [llength $eco_cells] gates created"
set eco_new_names {}
foreach inst $new_insts {
  dict set eco_new_names [$inst getName] 1
}

# Move each changed register input to its new cone
set old_nets {}
foreach connection $eco_connections {
  lassign $connection name pin kind value
  set iterm [[eco_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets [$old getName]
  }
  $iterm connect [eco_net $value]
}

# Remove the released gates that now drive nothing
# Registers, macros, clock cells and ports stay; a dead net is destroyed with its wire.
set removed {}
set queue $old_nets
while {[llength $queue]} {
  set net [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL"} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || [$net isSpecial]} continue
  if {$driver eq "" || [$driver isDoNotTouch]} {
    odb::dbNet_destroy $net
    continue
  }
  set master [$driver getMaster]
  if {[$master isBlock] || [$master isSequential] || [regexp {^(ICG|TIE|DLL|SDF|DFF)} [$master getName]]} continue
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "ECO: [llength $removed] released gates removed"
set handle [open $::env(REPORTS_DIR)/5_eco_removed.txt w]
foreach cell $removed {
  puts $handle [join $cell " "]
}
close $handle

puts "ECO: placing the new cells ([expr {[clock seconds] - $eco_clock}] s)"

# Place each new cell at the middle of the cells that it connects to
# Three rounds let gates that only meet other new gates follow their neighbours.
foreach round {1 2 3} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst || [$peer getPlacementStatus] eq "NONE"} continue
        lassign [center $peer] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs]} {
      set x [expr {int([tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]])}]
      set y [expr {int([tcl::mathfunc::round [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]])}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
  }
}

foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO: [$inst getName] meets no placed cell"
  }
}

# Time the patched layout in the functional mode
# The constraints are read only now, since every netlist edit with a timing graph in place costs a
# second or more. The released nets keep their extracted parasitics; the new nets have none yet.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $start_spef
}
set_propagated_clock [all_clocks]
puts "ECO: choosing clock leaves ([expr {[clock seconds] - $eco_clock}] s)"

# Hang each new flip-flop on a leaf of the ungated register tree
# A leaf qualifies when its sinks arrive at least ECO_LEAF_EARLY ps before the latest register and
# their hold slack (scan enable free, so the chain links count) exceeds ECO_LEAF_HOLD ps; the nearest
# free one is taken, so that no leaf gets two new sinks.
set leaf_early [expr {[info exists ::env(ECO_LEAF_EARLY)] ? $::env(ECO_LEAF_EARLY) : 10.0}]
set leaf_hold [expr {[info exists ::env(ECO_LEAF_HOLD)] ? $::env(ECO_LEAF_HOLD) : 10.0}]
unset_case_analysis [get_ports scan_en]
sta::worst_slack_cmd max

# The latest register arrival comes from the whole tree; leaves are judged only near the new flip-flops.
set latest 0.0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::eco_new_names [$inst getName]]} continue
  set time [clock_arrival [sta_pin $inst CLK]]
  if {$time ne "" && $time > $latest} {
    set latest $time
  }
}
set reach [ord::microns_to_dbu 40]
set leaves {}
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]} continue
  set near 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    lassign [center [$iterm getInst]] lx ly
    foreach inst $new_insts {
      lassign [center $inst] x y
      if {abs($lx - $x) + abs($ly - $y) < $reach} {
        set near 1
        break
      }
    }
  }
  if {!$near} continue
  set arrival 0.0
  set hold ""
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set sink [$iterm getInst]
    if {[$sink findITerm CLK] eq "NULL"} continue
    set time [clock_arrival [sta_pin $sink CLK]]
    if {$time ne "" && $time > $arrival} {
      set arrival $time
    }
    foreach data {D SI} {
      if {[$sink findITerm $data] eq "NULL"} continue
      set slack [get_property [sta_pin $sink $data] slack_min]
      if {$hold eq "" || $slack < $hold} {
        set hold $slack
      }
    }
  }
  dict set leaves [$net getName] [list $net $driver $arrival $hold]
}
puts [format "ECO: %d leaves of the register tree within 40 um, latest register arrival %.1f ps" [dict size $leaves] $latest]

# Take a qualifying leaf for each new flip-flop
# Among the free qualifying leaves whose buffer lies within ECO_LEAF_NEAR um, the one whose sinks
# arrive latest is taken: the new flip-flops capture from registers on late leaves (the bridge's
# address registers at 338 ps on final4), and a leaf 57 ps earlier cost the first layout its setup.
# Without such a leaf, the nearest qualifying one is taken.
set leaf_near [ord::microns_to_dbu [expr {[info exists ::env(ECO_LEAF_NEAR)] ? $::env(ECO_LEAF_NEAR) : 20.0}]]
set chosen {}
foreach register $eco_registers {
  set inst [eco_inst [lindex $register 0]]
  lassign [center $inst] x y
  set best ""
  set nearest ""
  dict for {name leaf} $leaves {
    lassign $leaf net driver arrival hold
    if {$driver eq "" || $arrival > $latest - $leaf_early || $hold eq "" || $hold < $leaf_hold} continue
    if {[lsearch -exact $chosen $name] >= 0} continue
    lassign [center $driver] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $name $distance $arrival $hold]
    }
    if {$distance <= $leaf_near && ($best eq "" || $arrival > [lindex $best 2])} {
      set best [list $name $distance $arrival $hold]
    }
  }
  if {$best eq ""} {
    set best $nearest
  }
  if {$best eq ""} {
    error "ECO: no leaf qualifies for [$inst getName]"
  }
  lassign $best name distance arrival hold
  lappend chosen $name
  [$inst findITerm CLK] connect [eco_net $name]
  puts [format "ECO: %s on %s, %.1f um away, sinks arrive by %.1f ps, hold slack %.1f ps" \
    [$inst getName] $name [expr {$distance / double([$block getDbUnitsPerMicron])}] $arrival $hold]
}

puts "ECO: joining scan chains ([expr {[clock seconds] - $eco_clock}] s)"

# Put each new flip-flop on a chain of its own clock group
# It goes between two ungated registers of a chain that no other new flip-flop joins, the nearest
# such link on a chain at most one flip-flop longer than the shortest, so the chains stay within two
# flip-flops of each other.
set chains {}
set handle [open $::env(ECO_START)/scan_chains.txt]
foreach line [split [read $handle] "\n"] {
  if {![regexp {^(\d+)\s+(\d+)\s+(\S+)\s+(\S+)} $line -> chain position name clock]} continue
  dict lappend chains $chain [list $name $clock]
}
close $handle
proc ungated {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net ne "NULL" && [regexp {^clknet_leaf_\d+_clk_regs$} [$net getName]]}]
}
set used_chains {}
foreach register $eco_registers {
  set inst [eco_inst [lindex $register 0]]
  lassign [center $inst] x y
  set shortest ""
  dict for {chain members} $chains {
    if {[lsearch -exact $used_chains $chain] >= 0} continue
    if {$shortest eq "" || [llength $members] < $shortest} {
      set shortest [llength $members]
    }
  }
  set best ""
  dict for {chain members} $chains {
    if {[lsearch -exact $used_chains $chain] >= 0 || [llength $members] > $shortest + 1} continue
    for {set index 0} {$index < [llength $members] - 1} {incr index} {
      set before [lindex $members $index 0]
      set after [lindex $members [expr {$index + 1}] 0]
      if {![ungated $before] || ![ungated $after]} continue
      lassign [center [eco_inst $after]] ax ay
      set distance [expr {abs($ax - $x) + abs($ay - $y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $chain $index $distance]
      }
    }
  }
  if {$best eq ""} {
    error "ECO: no chain link for [$inst getName]"
  }
  lassign $best chain index distance
  set after [eco_inst [lindex [dict get $chains $chain] [expr {$index + 1}] 0]]
  set link [[$after findITerm SI] getNet]
  [$inst findITerm SI] connect $link
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$inst findITerm QN] getNet]
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  dict set chains $chain [linsert [dict get $chains $chain] [expr {$index + 1}] [list [$inst getName] clk]]
  lappend used_chains $chain
  puts [format "ECO: %s on chain %d before %s, %.1f um away" [$inst getName] $chain [$after getName] \
    [expr {$distance / double([$block getDbUnitsPerMicron])}]]
}
set handle [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $handle "# scan chains written by flow/eco1.tcl from the released chains: chain, position, cell, clock"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    lassign $member name clock
    puts $handle "$chain $position $name $clock"
    incr position
  }
}
close $handle

# Legalize the new cells only, a site away from their neighbours
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# New cells, which get a site of padding: a locked released cell with padding fails the placement check
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::released [$inst getName]]} {
      lappend cells {*}[get_cells [$inst getName]]
    }
  }
  return $cells
}
proc eco_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $::released $name] || [dict get $::released $name] ne [[$inst getMaster] getName]} {
      lappend names $name
    }
  }
  return $names
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances [eco_cells] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# Repair only what the ECO touched
# The nets that no new cell reaches are held, so repair can size and buffer only the new logic, its
# inputs and the chain links. Hold is judged with the scan enable free, then held at 1, so the chain
# links into and out of the new flip-flops are repaired in this session with the shift margin.
# Placement estimates first, then the released layout's extracted parasitics over them: the new and
# changed nets are timed on estimates, every other net, the clock tree's among them, on its extraction.
# On estimates alone, the first layout's clear decode read 70 ps better than sign-off did.
proc eco_parasitics {} {
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::start_spef
  }
}
set_case_analysis 0 [get_ports scan_en]
eco_parasitics
eco_report "after the patch, released nets extracted, the others estimated"
# A scan-enable net stays held: it is constant in both modes, and buffering it reroutes a net that
# spans many released flip-flops.
proc scan_enable_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      return 1
    }
  }
  return 0
}
set free_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![scan_enable_net $net]} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO: [dict size $free_nets] nets free for repair, [llength $held_nets] held"

# Repair inside an incremental global route, so that the nets of new buffers get guides
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0 -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Legalize the new and resized cells
# A released cell that the repair gave another threshold voltage keeps its width and stays locked,
# so that it does not move; one of another width would have to move, and is reported.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[[eco_master [dict get $released $name]] getWidth] != [[$inst getMaster] getWidth]} {
    puts "ECO: released cell $name changed width and may move"
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -instances [eco_cells] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
eco_parasitics
eco_report "after repair, released nets extracted, the others estimated"

# Route again the nets that the ECO changed and those of cells near a new cell
# A pin without an access point (DRT-1231) stopped an earlier ECO on nets that it never touched; with
# the neighbours within 3 um routed again it did not recur. A neighbour's clock net, scan-enable net or
# net of more than ECO_REROUTE_FANOUT pins keeps its wire, since routing it again reaches pins far from
# the change: this ECO's first routes stopped on DRT-1231 at scan pins of such nets.
set changed {}
set touched_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [dict get $released $name] eq [[$inst getMaster] getName]} continue
  lappend touched_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $released_pins $name] || [dict get $released_pins $name] != [llength [$net getITerms]]} {
    if {![$net isSpecial]} {
      dict set changed $name $net
    }
  }
}
set halo [ord::microns_to_dbu $::env(ECO_REROUTE_MICRONS)]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![dict exists $released [$inst getName]]} continue
  set box [$inst getBBox]
  foreach touched $touched_boxes {
    if {[$box xMax] + $halo < [$touched xMin] || [$box xMin] - $halo > [$touched xMax] ||
        [$box yMax] + $halo < [$touched yMin] || [$box yMin] - $halo > [$touched yMax]} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![scan_enable_net $net] &&
          [llength [$net getITerms]] <= $::env(ECO_REROUTE_FANOUT)} {
        dict set changed [$net getName] $net
      }
    }
    break
  }
}
set new_count [llength [eco_names]]
puts "ECO: $new_count new cells, $neighbours released cells within $::env(ECO_REROUTE_MICRONS) um, [dict size $changed] nets to route again"
set handle [open $::env(REPORTS_DIR)/5_eco_rerouted.txt w]
dict for {name net} $changed {
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
global_route -end_incremental

write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
puts "ECO: wrote $::env(RESULTS_DIR)/5_4_eco_placed.odb; flow/eco1_route.tcl routes it ([expr {[clock seconds] - $eco_clock}] s)"
