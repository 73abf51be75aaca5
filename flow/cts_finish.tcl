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

# Nets one level above the register leaves: the inputs of the buffers that clock registers
set parents {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set driver [net_driver [$clock getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set parent [[[$driver getInst] findITerm A] getNet]
  if {$parent ne "NULL"} {
    dict set parents [$parent getName] 1
  }
}

# Nets two levels above the register leaves
set feeders {}
foreach parent [dict keys $parents] {
  set driver [net_driver [$block findNet $parent]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set feeder [[[$driver getInst] findITerm A] getNet]
  if {$feeder ne "NULL"} {
    dict set feeders [$feeder getName] 1
  }
}

# Clock each memory through its own buffer beside its clock pin, fed from the nearest of those nets
# The buffer takes the place of one tree level, so the memory clock arrives one level above the
# register leaves, and its 25 fF pin load stays off the nets that feed the leaf buffers.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set hung 0
foreach entry $::memory_clock_pins {
  lassign $entry name port
  set inst [$block findInst $name]
  set clock_pin [$inst findITerm clk]
  lassign [center [$clock_pin getBBox]] pin_x pin_y
  set chosen ""
  set nearest ""
  foreach feeder [dict keys $feeders] {
    set net [$block findNet $feeder]
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [center [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($nearest eq "" || $distance < $nearest) && [free_clock $net $port]} {
      set nearest $distance
      set chosen $feeder
    }
  }
  if {$chosen eq ""} {
    error "Clock tree: no free clock net two levels above the register leaves for memory $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master "memory_clock_buffer_$hung"]
  [$buffer findITerm A] connect [$block findNet $chosen]
  set net [odb::dbNet_create $block "memory_clock_$hung"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $clock_pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set source [[net_driver [$block findNet $chosen]] getInst]
  puts [format "Clock tree: memory %s through %s from net %s, driven by %s at %.1f um" \
    $name [$buffer getName] $chosen [$source getName] [ord::dbu_to_microns $nearest]]
  incr hung
}
global_connect
puts "Clock tree: $hung memory clock pins hung on the register tree"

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
set clock_buffer_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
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
global_connect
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
