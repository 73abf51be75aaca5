# Clock tree completion

set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# True where a net reaches the clock port through buffers alone, so it carries the free, upright clock
proc free_clock {net port} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { return 1 }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Repair slow edges inside the tree
# The tree builder left a few upper nets spread over up to 90 um with a dozen leaf buffers on them:
# their far pins saw up to 110 ps of slew at the slow corner, the leaf buffers behind them added up to
# 80 ps, and their registers set the tree's insertion delay and skew. Clock-pin slew at the typical
# corner was over the limit where such a net fed registers or clock gates. A buffer-driven clock net
# whose slowest input pin is over its target is split in two by location, the second half behind a copy
# of its driver; a net with a single load gets a driver one size larger. Each split adds a load to the
# net above, so upper nets, which feed only buffers, have a higher target, and a net is split once:
# splitting every net over 55 ps moved loads up the tree level by level and made it 90 ps slower.
# split_group comes from cts_prepare.tcl, which the same session sources before the tree.
set sink_slew_target 58.0
set upper_slew_target 75.0
set clock_buffer_sizes {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
proc clock_net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} { set worst $slew }
  }
  return $worst
}
proc feeds_sinks {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}
set_propagated_clock [all_clocks]
set split 0
set resized 0
set touched {}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set target [expr {[feeds_sinks $net] ? $sink_slew_target : $upper_slew_target}]
    set slew [clock_net_slew $net]
    if {$slew > $target} { lappend over [list $net $slew] }
  }
  puts [format "Clock tree: slew repair round %d, %d nets over target" $round [llength $over]]
  if {![llength $over]} break
  foreach entry $over {
    lassign $entry net slew
    dict set touched [$net getName] 1
    set driver [net_driver $net]
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [center [[$iterm getInst] getBBox]] x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] >= 2} {
      set groups [split_group $sinks [expr {([llength $sinks] + 1) / 2}]]
      set copy [odb::dbInst_create $block [$inst getMaster] "clock_split_$split"]
      [$copy findITerm A] connect [[$inst findITerm A] getNet]
      set copy_net [odb::dbNet_create $block "clock_split_net_$split"]
      $copy_net setSigType CLOCK
      dict set touched [$copy_net getName] 1
      [$copy findITerm Y] connect $copy_net
      foreach group $groups index {0 1} {
        set xs [lmap sink $group {lindex $sink 1}]
        set ys [lmap sink $group {lindex $sink 2}]
        set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
        set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
        if {$index == 0} {
          $inst setLocation $x $y
        } else {
          foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $copy_net
          }
          $copy setLocation $x $y
          $copy setPlacementStatus PLACED
        }
      }
      puts [format "Clock tree: net %s (%s, %d loads, %.1f ps) split, second half behind %s" \
        [$net getName] $master [llength $sinks] $slew [$copy getName]]
      incr split
    } else {
      set index [lsearch $clock_buffer_sizes $master]
      if {$index < 0 || $index == [llength $clock_buffer_sizes] - 1} {
        puts [format "Clock tree: net %s (%s, 1 load, %.1f ps) left as it is" [$net getName] $master $slew]
        continue
      }
      set larger [lindex $clock_buffer_sizes [expr {$index + 1}]]
      $inst swapMaster [[ord::get_db] findMaster $larger]
      puts [format "Clock tree: net %s (1 load, %.1f ps) driver %s from %s to %s" \
        [$net getName] $slew [$inst getName] $master $larger]
      incr resized
    }
  }
}
puts "Clock tree: slew repair split $split nets and resized $resized drivers"

# Take out buffers that only add insertion delay
# The tree builder balances the register tree against the clock-gate tree with chains of delay
# buffers. With the gates split into local copies, the register tree came out later than the gated
# branches although it has a delay buffer at its root, and its far corner set the insertion delay.
# Candidates are the delay buffers and the tree's buffers that drive a single buffer, except those on
# a clock port's net: with a buffer taken out there, the port's weak driver took the long wire and the
# whole tree came out 14 ps later.
# A candidate ahead of a late branch (one whose latest sink is within 15 ps of the clock's latest
# arrival) goes if that neither delays the latest arrival nor widens the skew; of those, the one that
# leaves the earliest latest arrival goes first. Two late branches behind separate buffers thus go one
# after the other. Sinks are registers, the registers behind clock gates and memories, counted from
# the rising edge at the slow corner.
proc sink_pins {net} {
  set found {}
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction==input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && [string match BUF* $name]} {
      set next [[$inst findITerm Y] getNet]
    } elseif {![$master isBlock] && [string match ICG* $name]} {
      set next [[$inst findITerm GCLK] getNet]
    } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found $pin
      continue
    } else {
      continue
    }
    if {$next ne "NULL"} { lappend found {*}[sink_pins $next] }
  }
  return $found
}
proc rise_arrival {pin clock} {
  set latest -1
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> name edge]} continue
    if {$name ne $clock || $edge ne "^"} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$time > $latest} { set latest $time }
  }
  $paths finish
  return $latest
}
set trimmed 0
foreach clock {clk ring_clk} {
  while 1 {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
      set time [rise_arrival $pin $clock]
      if {$time >= 0} { dict set arrivals [get_full_name $pin] $time }
    }
    set times [dict values $arrivals]
    if {![llength $times]} {
      error "Clock tree: no rising edge of $clock reaches a register"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set best ""
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {$in_net eq "NULL" || $out_net eq "NULL" || [$out_net getSigType] ne "CLOCK"} continue
      if {[llength [$in_net getBTerms]]} continue
      if {![string match delaybuf_* [$inst getName]]} {
        set loads [lmap iterm [$out_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} continue
      }
      set below {}
      foreach pin [sink_pins $out_net] {
        set name [get_full_name $pin]
        if {[dict exists $arrivals $name]} { dict set below $name [dict get $arrivals $name] }
      }
      if {![dict size $below]} continue
      set delay [expr {[rise_arrival [get_pins [$inst getName]/Y] $clock] - [rise_arrival [get_pins [$inst getName]/A] $clock]}]
      set others [dict values [dict remove $arrivals {*}[dict keys $below]]]
      set new_low [expr {[tcl::mathfunc::min {*}[dict values $below]] - $delay}]
      set new_high [expr {[tcl::mathfunc::max {*}[dict values $below]] - $delay}]
      if {[llength $others]} {
        set new_low [tcl::mathfunc::min $new_low {*}$others]
        set new_high [tcl::mathfunc::max $new_high {*}$others]
      }
      if {[tcl::mathfunc::max {*}[dict values $below]] < $high - 15.0} continue
      if {$new_high > $high + 0.5 || $new_high - $new_low > $high - $low + 0.5} continue
      if {$best eq "" || $new_high < [lindex $best 1] - 0.5 ||
          ($new_high < [lindex $best 1] + 0.5 && $delay > [lindex $best 3])} {
        set best [list $inst $new_high $new_low $delay]
      }
    }
    if {$best eq ""} break
    lassign $best inst new_high new_low delay
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    puts [format "Clock tree: %s latest arrival %.1f ps, skew %.1f ps; buffer %s (%.1f ps) taken out for %.1f ps and %.1f ps" \
      $clock $high [expr {$high - $low}] [$inst getName] $delay $new_high [expr {$new_high - $new_low}]]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr trimmed
  }
}
puts "Clock tree: $trimmed buffers taken out"

# Hang each memory clock pin on the register tree early by its internal clock delay
# The memories' views count their clock from the pin, while their latches are clocked an estimated
# 37 to 64 ps later (flow/memory_clock_delay.tcl). Each pin gets a BUFx8 beside it, fed through a long
# wire by a BUFx12 beside a tap: the input pin of a free clock buffer within 110 um (165 um where none
# within 110 um comes within 20 ps) whose arrival plus the two stages best meets the registers' mean
# arrival less that delay. The upper net thus takes only a short stub. With one buffer at the tap
# driving the wire and the pin's 25 fF, the wire's resistance times the pin load made a far memory's
# stage 174 ps at 135 um. The stage model is the two buffers plus the wire's Elmore delay on the
# clock wire estimate (M5), and a second pass corrects each choice by the error measured in the first.
source $::env(MEMORY_CLOCK_DELAY_FILE)
set ::memory_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set ::memory_driver_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set ::tap_reach [ord::microns_to_dbu 110.0]
proc stage_delay {distance} {
  return [expr {62.0 + 0.1 * $distance + 0.0017 * $distance * $distance}]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set register_times {}
foreach pin [sta::all_registers -clock_pins] {
  set time [rise_arrival $pin clk]
  if {$time >= 0} { lappend register_times $time }
}
if {![llength $register_times]} {
  error "Clock tree: no rising edge of clk reaches a register"
}
set register_mean [expr {round(10.0 * [::tcl::mathop::+ {*}$register_times] / [llength $register_times]) / 10.0}]
puts [format "Clock tree: mean register arrival of clk %.1f ps" $register_mean]

# Taps: the input pins of buffers on free clock nets of clk, with their arrival and place
set ::taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  if {![free_clock $net clk]} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set time [rise_arrival [get_pins [$inst getName]/A] clk]
    if {$time < 0} continue
    lassign [center [$inst getBBox]] x y
    lappend ::taps [list [$net getName] $time $x $y]
  }
}
puts "Clock tree: [llength $::taps] buffer inputs on free clock nets as taps"

proc choose_tap {pin_x pin_y target offset} {
  set best ""
  set nearest ""
  foreach tap $::taps {
    lassign $tap name time x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $tap $distance] }
    if {$distance > $::tap_reach} continue
    set microns [ord::dbu_to_microns $distance]
    set error [expr {abs($time + [stage_delay $microns] + $offset - $target)}]
    if {$best eq "" || $error < [lindex $best 1] - 1.0 || ($error < [lindex $best 1] + 1.0 && $distance < [lindex $best 2])} {
      set best [list $tap $error $distance]
    }
  }
  # Reach further for a memory that no tap within reach meets within 20 ps
  if {$best eq "" || [lindex $best 1] > 20.0} {
    foreach tap $::taps {
      lassign $tap name time x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance <= $::tap_reach || $distance > 1.5 * $::tap_reach} continue
      set microns [ord::dbu_to_microns $distance]
      set error [expr {abs($time + [stage_delay $microns] + $offset - $target)}]
      if {$best eq "" || $error < [lindex $best 1] - 1.0 || ($error < [lindex $best 1] + 1.0 && $distance < [lindex $best 2])} {
        set best [list $tap $error $distance]
      }
    }
  }
  if {$best eq ""} {
    return [list [lindex $nearest 0] [ord::dbu_to_microns [lindex $nearest 1]]]
  }
  return [list [lindex $best 0] [ord::dbu_to_microns [lindex $best 2]]]
}

proc hang_memory {index name tap} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [center [$clock_pin getBBox]] pin_x pin_y
  lassign $tap net_name time x y
  set buffer_name "memory_clock_buffer_$index"
  set buffer [$block findInst $buffer_name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $::memory_buffer_master $buffer_name]
    set feed [odb::dbNet_create $block "memory_clock_feed_$index"]
    $feed setSigType CLOCK
    [$buffer findITerm Y] connect $feed
    set driver [odb::dbInst_create $block $::memory_driver_master "memory_clock_driver_$index"]
    [$driver findITerm A] connect $feed
    set net [odb::dbNet_create $block "memory_clock_$index"]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    $clock_pin connect $net
    $driver setLocation $pin_x $pin_y
    $driver setPlacementStatus PLACED
  }
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect [$block findNet $net_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set memories {}
set index 0
foreach entry $::memory_clock_pins {
  lassign $entry name port
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $::memory_clock_delay $master slow]} {
    error "Clock tree: no internal clock delay estimate for $master"
  }
  set delay [dict get $::memory_clock_delay $master slow]
  lassign [center [[$inst findITerm clk] getBBox]] pin_x pin_y
  dict set memories $name [list $index $pin_x $pin_y [expr {$register_mean - $delay}] 0.0]
  incr index
}
for {set pass 1} {$pass <= 2} {incr pass} {
  set chosen {}
  dict for {name memory} $memories {
    lassign $memory index pin_x pin_y target offset
    lassign [choose_tap $pin_x $pin_y $target $offset] tap distance
    hang_memory $index $name $tap
    dict set chosen $name [list $tap $distance]
  }
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  dict for {name memory} $memories {
    lassign $memory index pin_x pin_y target offset
    lassign [dict get $chosen $name] tap distance
    set tap_time [lindex $tap 1]
    set arrival [rise_arrival [get_pins -of_objects [get_nets memory_clock_$index] -filter "direction==input"] clk]
    puts [format "Clock tree: pass %d, memory %s tapped at %.1f ps, %.1f um away, arrives at %.1f ps for %.1f ps" \
      $pass $name $tap_time $distance $arrival $target]
    set offset [expr {$arrival - $tap_time - [stage_delay $distance]}]
    dict set memories $name [list $index $pin_x $pin_y $target $offset]
  }
}
global_connect
puts "Clock tree: [dict size $memories] memory clock pins hung on the register tree"

# Clock the core reset synchronizer's second stage one tree level early
# It launches the enables of the clock gates, whose clocks arrive about 170 ps before the registers',
# and the path to the far copies of the equalizer gate crosses half the core through four repeaters: it
# had 1.6 ps of setup slack on placement estimates. The register moves from its leaf buffer's net to
# the net that feeds that buffer, and hold repair covers its input.
set early [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] {core_reset_sync.second_stage*}]
if {[llength $early] != 1} {
  error "Clock tree: expected one core reset synchronizer second stage, found [llength $early]"
}
set inst [$block findInst [lindex $early 0]]
set clock_pin [$inst findITerm CLK]
set leaf_driver [net_driver [$clock_pin getNet]]
if {$leaf_driver eq "" || ![string match BUF* [[[$leaf_driver getInst] getMaster] getName]]} {
  error "Clock tree: [$inst getName] is not clocked through a leaf buffer"
}
set parent [[[$leaf_driver getInst] findITerm A] getNet]
$clock_pin disconnect
$clock_pin connect $parent
puts "Clock tree: [$inst getName] clocked from [$parent getName], one level above its leaf buffer"
global_connect
detailed_placement

# Size up the driver of that upper net until its clock pins are within the sink target
# The upper net was built for buffers alone, and on the first C0 layout the register's clock pin saw
# 65.7 ps of slew at the typical corner, over the limit of 60.
set parent_driver [[net_driver $parent] getInst]
while 1 {
  estimate_parasitics -placement
  set slew [clock_net_slew $parent]
  set master [[$parent_driver getMaster] getName]
  set index [lsearch $clock_buffer_sizes $master]
  if {$slew <= $sink_slew_target || $index < 0 || $index == [llength $clock_buffer_sizes] - 1} break
  set larger [lindex $clock_buffer_sizes [expr {$index + 1}]]
  $parent_driver swapMaster [[ord::get_db] findMaster $larger]
  puts [format "Clock tree: net %s (%.1f ps) driver %s from %s to %s" \
    [$parent getName] $slew [$parent_driver getName] $master $larger]
}
puts [format "Clock tree: net %s at %.1f ps with driver %s" [$parent getName] $slew $master]
if {$slew > $sink_slew_target} {
  error [format "Clock tree: net %s stays at %.1f ps of slew, over the sink target of %.1f ps" \
    [$parent getName] $slew $sink_slew_target]
}
detailed_placement

# Read the constraints again now that the tree is built, so port budgets count from the mean arrival
set ::clock_tree_built 1
if {![file exists $::env(FUNC_SDC_FILE)]} {
  error "Clock tree: $::env(FUNC_SDC_FILE) not found"
}
source $::env(FUNC_SDC_FILE)
estimate_parasitics -placement

puts "Clock tree: before timing repair"
report_clock_skew -setup -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Buffer the test control nets, which design repair skips while the mode holds scan_en and test_mode
# The split clock gates hang on the scan enable tree far from the loads it was buffered for, and an
# inverter of test_mode drove a 150 um net at 0.46 ns of slew on the final layout.
set test_controls [get_ports {scan_en test_mode}]
unset_case_analysis $test_controls
repair_design_helper
set_case_analysis 0 $test_controls
estimate_parasitics -placement

# Repair setup and hold at both corners
# HOLD_SLACK_MARGIN leaves room for the difference between estimated and extracted parasitics.
puts "Clock tree: hold margin $::env(HOLD_SLACK_MARGIN) ps"
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement

puts "Clock tree: after timing repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1
report_tns -min -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1
report_checks -path_delay min -scenes fast -group_path_count 20 -format end -digits 1
report_checks -path_delay min -scenes slow -group_path_count 5 -format end -digits 1
