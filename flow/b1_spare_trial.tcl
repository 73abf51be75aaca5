# Spare trial edit list for the incremental route

foreach name {B1_SPARE_DB B1_SPARE_EDITS B1_SPARE_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "b1 spare trial: $name is not set"
  }
}
read_db $::env(B1_SPARE_DB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Find the groups by their tie cells
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tielo$} [$inst getName] - number]} {
    lassign [$inst getLocation] x y
    dict set groups $number [list $x $y]
  }
}
if {[dict size $groups] == 0} {
  error "b1 spare trial: no spare group in $::env(B1_SPARE_DB)"
}
puts "b1 spare trial: [dict size $groups] spare groups"

# Count connected signal pins and logic cell area within 8 um of each group
set radius [expr {8 * $micron}]
set area [dict create]
set pins [dict create]
foreach number [dict keys $groups] {
  dict set area $number 0.0
  dict set pins $number 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  set box [$inst getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set signal_pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} continue
  dict for {number point} $groups {
    lassign $point x y
    if {abs($cx - $x) <= $radius && abs($cy - $y) <= $radius} {
      dict set area $number [expr {[dict get $area $number] + $cell_area}]
      dict incr pins $number $signal_pins
    }
  }
}

# Pick the densest group and the group nearest each quarter point of the core
set densest [lindex [lsort -integer -decreasing -stride 2 -index 1 $pins] 0]
set picked [list $densest]
set core [$block getCoreArea]
foreach {fx fy} {0.25 0.25 0.75 0.25 0.25 0.75 0.75 0.75} {
  set px [expr {[$core xMin] + $fx * [$core dx]}]
  set py [expr {[$core yMin] + $fy * [$core dy]}]
  set best ""
  dict for {number point} $groups {
    if {$number in $picked} continue
    lassign $point x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $number $distance]
    }
  }
  lappend picked [lindex $best 0]
}
set ranked [lsort -integer -decreasing [dict values $pins]]
foreach number $picked {
  lassign [dict get $groups $number] x y
  puts [format "b1 spare trial: group %s at (%.1f, %.1f) um, %.1f um2 of logic cells and %d signal pins within 8 um (rank %d of %d by pins)" \
    $number [expr {double($x) / $micron}] [expr {double($y) / $micron}] [dict get $area $number] [dict get $pins $number] \
    [expr {[lsearch -exact -integer $ranked [dict get $pins $number]] + 1}] [dict size $groups]]
}

# Trace each clock port through buffers, inverters and clock gates to its registers and macros
# Every register, latch, clock gate and macro gets the name of the clock port that reaches it.
set domain [dict create]
set tree_masters [dict create]
foreach port {clk ring_clk} {
  set queue [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] || [regexp {^(SDF|DLL|DHL|DFF)} [$master getName]]} {
        dict set domain [$inst getName] $port
        continue
      }
      if {[string match ICG* [$master getName]]} {
        dict set domain [$inst getName] $port
        if {$pin ne "CLK"} continue
      }
      dict incr tree_masters [regsub {_ASAP7.*} [$master getName] {}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
set counts [dict create]
dict for {name port} $domain {
  dict incr counts $port
}
puts "b1 spare trial: clock sinks by port: $counts, clock tree cells by master: [lsort -stride 2 $tree_masters]"

# Name the clock domains of the registers, macros and ports that a net's logic cone starts from
proc source_domains {block domain net} {
  set found [dict create]
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
      if {[string match ring_in_* $port]} {
        dict set found ring_clk 1
      } elseif {[string match in_* $port]} {
        dict set found clk 1
      } else {
        dict set found port:[regsub {\[.*} $port {}] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[dict exists $domain [$inst getName]]} {
        dict set found [dict get $domain [$inst getName]] 1
        continue
      }
      set master [$inst getMaster]
      if {[string match TIE* [$master getName]]} continue
      if {[$master isBlock] || [regexp {^(SDF|DLL|DHL|DFF|ICG)} [$master getName]]} {
        dict set found unclocked 1
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input getSigType] eq "SIGNAL" && [$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# Collect nets near a group that a spare input may take: few loads, off the scan and clock pins,
# and fed only from registers of the core clock
# A ring-clock source would be a capture-hold path between the clocks into the core-clock spare
# flip-flop, which sign-off times and which no real change would make.
proc nearby_nets {block domain x y count} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [$net getWire] eq "NULL"} continue
    if {[llength [$net getBTerms]] || [string match spare_* [$net getName]]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] < 2 || [llength $iterms] > 4} continue
    set usable 1
    set driver ""
    foreach iterm $iterms {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {$pin in {SI SE CLK} || [$master isBlock] || [string match TIE* [$master getName]]
          || [string match spare_* [[$iterm getInst] getName]]} {
        set usable 0
        break
      }
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {!$usable || $driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    if {!$ok} continue
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < 15 * [$block getDbUnitsPerMicron]} {
      lappend found [list $distance $net]
    }
  }
  set nets {}
  set refused [dict create]
  foreach item [lsort -integer -index 0 $found] {
    lassign $item distance net
    set sources [source_domains $block $domain $net]
    if {$sources ne "clk"} {
      dict incr refused [join $sources +]
      continue
    }
    lappend nets $net
    puts [format "b1 spare trial: net %s, driver %.1f um from the group" [$net getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    if {[llength $nets] == $count} break
  }
  if {[llength $nets] < $count} {
    error "b1 spare trial: only [llength $nets] core-clock nets within 15 um of ($x, $y)"
  }
  return [list $nets $refused]
}

# Wire each group as one chain of every spare type, from three nearby nets into both flip-flops' D
# Outputs drive only spare inputs and spare D pins, and a spare flip-flop's QN already drives the next
# link's SI, so the function of the design does not change.
set new_nets {}
set connections {}
set named [dict create]
foreach number $picked {
  set prefix spare_$number
  lassign [dict get $groups $number] x y
  lassign [nearby_nets $block $domain $x $y 3] sources refused
  lassign [lmap net $sources {$net getName}] first second third
  foreach name [list $first $second $third] {
    dict set named $name 1
  }
  set links [dict create]
  foreach cell {inv_0 inv_1 nand2_0 nand2_1 nor2_0 nor2_1 aoi21_0 aoi22_0 ao21_0 oa211_0 xor2_0 buf_0} {
    set net ${prefix}_trial_$cell
    lappend new_nets $net
    lappend connections ${prefix}_$cell Y $net
    dict set links $cell $net
    dict set named $net 1
  }
  foreach {cell pin source} [list \
      inv_0 A $first inv_1 A [dict get $links inv_0] \
      nand2_0 A $second nand2_0 B [dict get $links inv_1] \
      nand2_1 A [dict get $links nand2_0] nand2_1 B $third \
      nor2_0 A [dict get $links nand2_1] nor2_0 B $first \
      nor2_1 A [dict get $links nor2_0] nor2_1 B [dict get $links inv_0] \
      aoi21_0 A1 [dict get $links nor2_1] aoi21_0 A2 $second aoi21_0 B [dict get $links nand2_0] \
      aoi22_0 A1 [dict get $links aoi21_0] aoi22_0 A2 [dict get $links inv_1] aoi22_0 B1 $third aoi22_0 B2 [dict get $links nand2_1] \
      ao21_0 A1 [dict get $links aoi22_0] ao21_0 A2 [dict get $links nor2_0] ao21_0 B [dict get $links nor2_1] \
      oa211_0 A1 [dict get $links ao21_0] oa211_0 A2 [dict get $links aoi21_0] oa211_0 B [dict get $links aoi22_0] oa211_0 C $first \
      xor2_0 A [dict get $links oa211_0] xor2_0 B [dict get $links ao21_0] \
      buf_0 A [dict get $links xor2_0] \
      sdfh_0 D [dict get $links buf_0] sdfh_1 D [dict get $links xor2_0]] {
    lappend connections ${prefix}_$cell $pin $source
  }

  # Check the group's flip-flops are on the core clock and every input leaves the tie net
  foreach flop [list ${prefix}_sdfh_0 ${prefix}_sdfh_1] {
    if {![dict exists $domain $flop] || [dict get $domain $flop] ne "clk"} {
      error "b1 spare trial: $flop is not clocked from clk"
    }
  }
  set tie ${prefix}_low
  dict set named $tie 1
  set tie_loads 0
  foreach iterm [[$block findNet $tie] getITerms] {
    if {![$iterm isOutputSignal]} {
      incr tie_loads
    }
  }
  set moved 0
  foreach {cell pin source} $connections {
    if {[string match ${prefix}_* $cell] && [[[$block findInst $cell] findITerm $pin] getNet] ne "NULL"
        && [[[[$block findInst $cell] findITerm $pin] getNet] getName] eq $tie} {
      incr moved
    }
  }
  if {$moved != $tie_loads} {
    error "b1 spare trial: $tie keeps [expr {$tie_loads - $moved}] of its $tie_loads loads"
  }
  puts "b1 spare trial: group $number, inputs from $first, $second, $third (core clock only)"
  dict for {sources count} $refused {
    puts "b1 spare trial: group $number, $count nearer nets refused, fed from $sources"
  }
}

# Write the edit list and the nets it names
set out [open $::env(B1_SPARE_EDITS) w]
puts $out "# Spare trial edits on B0's final database, written by flow/b1_spare_trial.tcl"
puts $out "set b1_new_nets {[join $new_nets]}"
puts $out "set b1_connections {"
foreach {cell pin net} $connections {
  puts $out "  {$cell} $pin {$net}"
}
puts $out "}"
puts $out "set b1_released {}"
close $out
set out [open $::env(B1_SPARE_NETS) w]
puts $out "# Nets that the spare trial names, written by flow/b1_spare_trial.tcl"
foreach name [lsort [dict keys $named]] {
  puts $out $name
}
close $out
puts "b1 spare trial: [llength $picked] groups ([join $picked {, }]), [llength $new_nets] new nets,\
  [expr {[llength $connections] / 3}] pins connected, [dict size $named] nets named"
puts "b1 spare trial: wrote $::env(B1_SPARE_EDITS) and $::env(B1_SPARE_NETS)"
