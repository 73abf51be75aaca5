# Spare trial: every spare type connected in several groups

foreach name {METAL_BASE_DB METAL_CHANGED_DB METAL_NETS METAL_TOUCHED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spare trial: $name is not set"
  }
}
read_db $::env(METAL_BASE_DB)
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
  error "spare trial: no spare group in $::env(METAL_BASE_DB)"
}
puts "spare trial: [dict size $groups] spare groups"

# Measure the connected signal pins and the area of logic cells within 8 um of each group
# Fill, decap and tap cells carry no signal pin and count in neither.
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

# Leave out the groups named in METAL_SPARE_SKIP, for example one whose pins a held wire covers
if {[info exists ::env(METAL_SPARE_SKIP)]} {
  foreach number $::env(METAL_SPARE_SKIP) {
    if {![dict exists $groups $number]} {
      error "spare trial: no group $number to leave out"
    }
    dict unset groups $number
    dict unset pins $number
    dict unset area $number
    puts "spare trial: group $number left out"
  }
}

# Pick the densest group by signal pins, and the group nearest each quarter point of the core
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
  puts [format "spare trial: group %s at (%.1f, %.1f) um, %.1f um2 of logic cells and %d signal pins within 8 um (rank %d of %d by pins)" \
    $number [expr {double($x) / $micron}] [expr {double($y) / $micron}] [dict get $area $number] [dict get $pins $number] \
    [expr {[lsearch -exact -integer $ranked [dict get $pins $number]] + 1}] [dict size $groups]]
}

# Collect nets that a spare input may take: signal nets near the group, of few loads, off the scan and clock pins
proc nearby_nets {block x y count} {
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
    if {$distance < 15000} {
      lappend found [list $distance $net]
    }
  }
  if {[llength $found] < $count} {
    error "spare trial: only [llength $found] usable nets within 15 um of ($x, $y)"
  }
  set nets {}
  foreach item [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]] {
    lappend nets [lindex $item 1]
  }
  return $nets
}

# Connect a spare pin to a net, with the spare's dont_touch lifted for the edit
proc connect_pin {block cell pin net} {
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "spare trial: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  $iterm connect $net
  $inst setDoNotTouch $touch
  dict set ::touched [$net getName] 1
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
  }
}

# Wire each picked group as one chain of every type, from three nearby nets into both flip-flops' D
# Outputs drive only spare inputs and spare D pins, and a spare flip-flop's QN already drives the next
# link's SI, so the function of the design does not change.
set ::touched [dict create]
set new_nets {}
set outside {}
foreach number $picked {
  set prefix spare_$number
  lassign [dict get $groups $number] x y
  lassign [nearby_nets $block $x $y 3] first second third
  foreach net [list $first $second $third] {
    lappend outside [$net getName]
  }
  set links [dict create]
  foreach {cell output} {inv_0 Y inv_1 Y nand2_0 Y nand2_1 Y nor2_0 Y nor2_1 Y aoi21_0 Y aoi22_0 Y ao21_0 Y oa211_0 Y xor2_0 Y buf_0 Y} {
    set net [odb::dbNet_create $block ${prefix}_trial_$cell]
    $net setSigType SIGNAL
    lappend new_nets [$net getName]
    connect_pin $block ${prefix}_${cell} $output $net
    dict set links $cell $net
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
    connect_pin $block ${prefix}_${cell} $pin $source
  }
  puts "spare trial: group $number wired, inputs from [$first getName], [$second getName], [$third getName]"
}

# Check that no input of a picked group is left on its tie and that every new net has a load
foreach number $picked {
  set tie [$block findNet spare_${number}_low]
  if {[llength [$tie getITerms]] != 1} {
    error "spare trial: tie net spare_${number}_low still has [expr {[llength [$tie getITerms]] - 1}] loads"
  }
}
foreach name $new_nets {
  if {[llength [[$block findNet $name] getITerms]] < 2} {
    error "spare trial: new net $name drives nothing"
  }
}

# Destroy the wires of every touched net, and list the nets to route
# A tie net left with its driver alone is not routed again, but it is listed as touched for the comparison.
set handle [open $::env(METAL_NETS) w]
set touched_handle [open $::env(METAL_TOUCHED) w]
set routed 0
foreach name [lsort [dict keys $::touched]] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $touched_handle $name
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    puts $handle $name
    incr routed
  }
}
close $handle
close $touched_handle
puts "spare trial: [llength $picked] groups, [llength $new_nets] new nets, [llength [lsort -unique $outside]] existing nets gain spare loads, $routed nets to route"
write_db $::env(METAL_CHANGED_DB)
puts "spare trial: wrote $::env(METAL_CHANGED_DB)"
