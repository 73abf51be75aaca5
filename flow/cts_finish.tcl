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
detailed_placement
puts "Clock tree: $hung memory clock pins hung on the register tree"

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

# Buffer the scan enable nets, which design repair skips while the mode holds scan_en
# The split clock gates hang on the scan enable tree far from the loads it was buffered for.
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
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
