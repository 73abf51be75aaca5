# Scan chain stitching

# Add the spare cells first, so that their flip-flops join the chains
source [file join [file dirname [info script]] spare_cells.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Clock port behind a clock net, through clock gates and buffers
proc clock_root {net} {
  global clock_roots
  set start $net
  while {![info exists clock_roots($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set clock_roots($net) [[lindex $ports 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      error "Scan stitch: clock net [$start getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "Scan stitch: clock net [$start getName] passes through $master"
    }
  }
  set clock_roots($start) $clock_roots($net)
  return $clock_roots($net)
}

# Clock domains of the registers and memories that reach a net through logic
proc cone_domains {net} {
  global cone
  if {[info exists cone($net)]} { return $cone($net) }
  set cone($net) {}
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set clock_pin ""
    foreach candidate {CLK clk} {
      set pin [$inst findITerm $candidate]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { set clock_pin $pin }
    }
    if {$clock_pin ne ""} {
      lappend found [clock_root [$clock_pin getNet]]
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend found {*}[cone_domains [$input getNet]]
      }
    }
  }
  set cone($net) [lsort -unique $found]
  return $cone($net)
}

# True where a register samples another domain or a reset port, as a synchronizer's first stage does
proc samples_foreign {inst domain} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} { return 0 }
  while {![llength [$net getBTerms]]} {
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  if {[llength [$net getBTerms]]} { return 1 }
  return [expr {[llength [lsearch -all -inline -not [cone_domains [[$inst findITerm D] getNet]] $domain]] > 0}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order a clock group in strips of 32 registers from west to east, up one strip and down the next
proc serpentine {cells} {
  set by_x [lsort -integer -index 1 $cells]
  set ordered {}
  set up 1
  for {set start 0} {$start < [llength $by_x]} {incr start 32} {
    set strip [lrange $by_x $start [expr {$start + 31}]]
    lappend ordered {*}[lsort -integer [expr {$up ? "-increasing" : "-decreasing"}] -index 2 $strip]
    set up [expr {!$up}]
  }
  return $ordered
}

# Clock gate that clocks a register, or ungated
proc clock_group {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} { return ungated }
    set driver [driver_of $net]
    if {$driver eq ""} { return ungated }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
  error "Scan stitch: clock net [$net getName] is too deep"
}

# Move the last register that samples no foreign signal to the end of a piece
proc safe_tail {cells} {
  for {set i [expr {[llength $cells] - 1}]} {$i >= 0} {incr i -1} {
    if {![lindex $cells $i 4]} {
      return [concat [lreplace $cells $i $i] [list [lindex $cells $i]]]
    }
  }
  error "Scan stitch: every register of a chain piece samples a foreign domain"
}

# Collect the scan registers with their domain, clock group and place
set groups {}
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set domain [clock_root $clock_net]
  if {$domain ni {clk ring_clk}} {
    error "Scan stitch: [$inst getName] is clocked from $domain"
  }
  lassign [center $inst] x y
  dict lappend groups [list $domain [clock_group $clock_net]] [list $inst $x $y $domain [samples_foreign $inst $domain]]
  incr total
}
puts "Scan stitch: $total registers in [dict size $groups] clock groups"

# Order the registers group by group, the core clock's groups from west to east and the ring last
# In shift mode the clock groups arrive up to about 110 ps apart, so a chain that runs back and forth
# between them needed thousands of hold buffers. Within a group the registers share a branch of the
# tree, and a chain passes into another group only at the group's end, through a lockup latch.
set ranked {}
dict for {key cells} $groups {
  set mean_x [expr {[::tcl::mathop::+ {*}[lmap cell $cells {lindex $cell 1}]] / [llength $cells]}]
  lappend ranked [list $key [expr {[lindex $key 0] eq "ring_clk" ? 1 : 0}] $mean_x]
}
set sequence {}
set spare_groups {}
foreach entry [lsort -integer -index 1 [lsort -integer -index 2 $ranked]] {
  set key [lindex $entry 0]
  set cells [dict get $groups $key]
  puts [format "Scan stitch: group %s of %s, %d registers" [lindex $key 1] [lindex $key 0] [llength $cells]]
  set ordered [lmap cell [serpentine $cells] {list {*}$cell $key}]
  if {[string match spare_gate_* [lindex $key 1]]} {
    lappend spare_groups $ordered
  } else {
    lappend sequence {*}$ordered
  }
}

# End chains with the spare flip-flops' groups, from west to east, and never the ring's chain
# A spare group's lockup latch then feeds nothing but the scan output. Where it fed a functional
# register's scan input, sign-off's equivalence check left that spare flip-flop's next state undecided.
set spare_ends [dict create]
for {set index 0} {$index < [llength $spare_groups]} {incr index} {
  dict lappend spare_ends [expr {$index * ($chain_count - 1) / [llength $spare_groups]}] {*}[lindex $spare_groups $index]
}

# Cut chains of equal length, each a list of parts of one clock group
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
  set spares [expr {[dict exists $spare_ends $chain] ? [dict get $spare_ends $chain] : {}}]
  set functional [expr {$length - [llength $spares]}]
  set piece [concat [lrange $sequence $start [expr {$start + $functional - 1}]] $spares]
  incr start $functional
  set parts {}
  set part {}
  foreach cell $piece {
    if {[llength $part] && [lindex $cell 5] ne [lindex $part end 5]} {
      # End no chain and no domain's part on a synchronizer's first stage
      if {[lindex $cell 3] ne [lindex $part end 3]} { set part [safe_tail $part] }
      lappend parts $part
      set part {}
    }
    lappend part $cell
  }
  lappend parts [safe_tail $part]
  lappend chains $parts
}

# Link one register's output to the next scan input
proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
  }
  return [$pin getNet]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# scan chains written by flow/scan_stitch.tcl: chain, position, cell, clock"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  # Buffer the scan input port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 3000}]
  $buffer setPlacementStatus PLACED

  set position 0
  set previous ""
  foreach part [lindex $chains $chain] {
    if {$previous ne ""} {
      # Hold the data for half a cycle where the chain passes into another clock group
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_out_${chain}_$position"]
      [$latch findITerm Q] connect $net
      lassign [center $previous] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      incr lockups
      puts $report "$chain $position [$latch getName] lockup"
    }
    foreach row $part {
      set inst [lindex $row 0]
      [$inst findITerm SI] connect $net
      set net [scan_output_net $inst]
      puts $report "$chain $position [$inst getName] [lindex $row 3]"
      incr position
      set previous $inst
    }
  }

  # Drive the scan output port in place of its tie, through the buffers that synthesis and port buffering left
  set port [$block findBTerm "scan_out\[$chain\]"]
  set load $port
  set tied [$load getNet]
  while {1} {
    set driver [driver_of $tied]
    if {$driver eq ""} {
      error "Scan stitch: scan_out\[$chain\] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} break
    if {![regexp {^(BUF|HB)} $master]} {
      error "Scan stitch: scan_out\[$chain\] is driven by $master, not by a tie"
    }
    set load [$driver findITerm A]
    set tied [$load getNet]
  }
  $load disconnect

  # Keep a buffer between the last register and the port where the tie drove the port directly
  if {$load eq $port} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $net
    set box [[lindex [$port getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [expr {[$box yMax] + 3000}]
    $buffer setPlacementStatus PLACED
  }
  $load connect $net
  puts "Scan stitch: chain $chain has $position registers"
}
close $report
puts "Scan stitch: $lockups lockup latches"

# Remove tie cells that now drive nothing, except the revision and spare cells
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set output [lindex [$inst getITerms] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} { odb::dbNet_destroy $net }
  }
}

# Place the opposite tie cell of each revision bit beside it
# A metal-only revision moves the bit's net from its revision cell to this cell. Its output stays open.
set revision 0
foreach inst [$block getInsts] {
  if {![regexp {^revision_cells\.bits\\?\[([0-9]+)\\?\]} [$inst getName] -> bit]} continue
  set master [[$inst getMaster] getName]
  if {![$inst isDoNotTouch]} {
    error "Scan stitch: revision cell [$inst getName] is not dont_touch"
  }
  if {[string match TIEHI* $master]} {
    set opposite_master [string map {TIEHI TIELO} $master]
  } else {
    set opposite_master [string map {TIELO TIEHI} $master]
  }
  set opposite [odb::dbInst_create $block [$db findMaster $opposite_master] "revision_opposite_$bit"]
  set box [$inst getBBox]
  $opposite setLocation [$box xMax] [$box yMin]
  $opposite setPlacementStatus PLACED
  $opposite setDoNotTouch 1
  incr revision
}
if {$revision != 8} {
  error "Scan stitch: found $revision revision cells, expected 8"
}
puts "Scan stitch: placed the opposite tie cell beside each of $revision revision cells"

# Buffer test ports that port buffering skips because the mode holds them
foreach name {scan_en test_mode} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} { set buffered 1 }
  }
  if {$buffered} continue
  set loads [$net getITerms]
  set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
  set buffered_net [odb::dbNet_create $block "${name}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered_net
  set box [[lindex [$port getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [expr {[$box yMax] + 3000}]
  $buffer setPlacementStatus PLACED
  puts "Scan stitch: buffered $name for [llength $loads] loads"
}

# Join the new cells to the supply nets
# global_connect skips dont_touch cells, so the revision and spare cells are released around it.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { lappend kept $inst }
}
foreach inst $kept { $inst setDoNotTouch 0 }
global_connect
foreach inst $kept { $inst setDoNotTouch 1 }
