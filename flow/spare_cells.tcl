# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Group contents, name and master
set spare_kinds {
  sdfh  SDFHx1_ASAP7_75t_L
  sdfh  SDFHx1_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  inv   INVx2_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  aoi21 AOI21x1_ASAP7_75t_L
  aoi22 AOI22x1_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa211 OA211x2_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  buf   BUFx4_ASAP7_75t_L
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set gate_master [$db findMaster ICGx1_ASAP7_75t_L]
foreach {kind master} $spare_kinds {
  if {[$db findMaster $master] eq "NULL"} { error "Spare cells: no master $master" }
}

# Grid over the core
lassign $::env(SPARE_GRID) columns rows
set core [$block getCoreArea]
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $rows}]

# Keep groups 3 um from a macro's edge, past its 1.08 um row halo, and 2 um from the core's edge
set margin [ord::microns_to_dbu 3.08]
set ::spare_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend ::spare_keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set edge [ord::microns_to_dbu 2.0]
set ::spare_window [list [expr {[$core xMin] + $edge}] [expr {[$core yMin] + $edge}] \
  [expr {[$core xMax] - $edge}] [expr {[$core yMax] - $edge}]]
lassign $::spare_window low_x low_y high_x high_y
proc spare_free {x y} {
  lassign $::spare_window low_x low_y high_x high_y
  if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} { return 0 }
  foreach box $::spare_keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 0 }
  }
  return 1
}

# Move a grid point that falls on a memory to the nearest free point, within half a pitch
set reach [expr {($pitch_x + $pitch_y) / 4}]
set points {}
set moved 0
set dropped 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]
    if {[spare_free $x $y]} {
      lappend points [list $x $y]
      continue
    }
    set best ""
    foreach box $::spare_keepouts {
      lassign $box x0 y0 x1 y1
      foreach candidate [list [list [expr {$x0 - 1}] $y] [list [expr {$x1 + 1}] $y] \
          [list $x [expr {$y0 - 1}]] [list $x [expr {$y1 + 1}]]] {
        lassign $candidate cx cy
        set cx [expr {min(max($cx, $low_x), $high_x)}]
        set cy [expr {min(max($cy, $low_y), $high_y)}]
        if {![spare_free $cx $cy]} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 2]} { set best [list $cx $cy $distance] }
      }
    }
    if {$best ne "" && [lindex $best 2] <= $reach} {
      lappend points [lrange $best 0 1]
      incr moved
    } else {
      incr dropped
    }
  }
}

# Drop a moved point that lands on another group
set unique {}
set spacing [expr {$pitch_x / 2}]
foreach point $points {
  lassign $point x y
  set near 0
  foreach other $unique {
    if {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y) < $spacing} { set near 1 }
  }
  if {!$near} { lappend unique $point }
}
puts [format "Spare cells: grid of %d by %d at %.2f by %.2f um, %d points on memories moved, %d dropped, %d groups" \
  $columns $rows [expr {$pitch_x / [$block getDbUnitsPerMicron]}] [expr {$pitch_y / [$block getDbUnitsPerMicron]}] \
  $moved $dropped [llength $unique]]

# Build each group in two rows around its point, inputs and the flip-flops' D on the group's tie
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set row_height [$tie_master getHeight]
set group 0
set cells 0
foreach point $unique {
  lassign $point x y
  set prefix [format "spare_%03d" $group]
  set tie [odb::dbInst_create $block $tie_master "${prefix}_tielo"]
  set low [odb::dbNet_create $block "${prefix}_low"]
  [$tie findITerm L] connect $low
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set offset_x [expr {[$tie_master getWidth]}]
  set offset_y 0
  set count {}
  foreach {kind master_name} $spare_kinds {
    set master [$db findMaster $master_name]
    dict incr count $kind
    set inst [odb::dbInst_create $block $master "${prefix}_${kind}_[expr {[dict get $count $kind] - 1}]"]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      switch [[$iterm getMTerm] getName] {
        CLK { $iterm connect $clock_net }
        SE { $iterm connect $scan_enable }
        SI { }
        default { $iterm connect $low }
      }
    }
    if {$offset_x > [ord::microns_to_dbu 4.0]} {
      set offset_x 0
      incr offset_y $row_height
    }
    $inst setLocation [expr {$x + $offset_x}] [expr {$y + $offset_y}]
    $inst setPlacementStatus PLACED
    incr offset_x [$master getWidth]

    # Spare flip-flops stay free, since a dont_touch flip-flop stops the tree builder (ODB-0370)
    if {$kind ne "sdfh"} { $inst setDoNotTouch 1 }
  }
  $low setDoNotTouch 1
  incr cells [expr {[llength $spare_kinds] / 2 + 1}]
  incr group
}
puts "Spare cells: $cells cells in $group groups"

# Clock the spare flip-flops through one closed gate per region of 4 by 4 grid points
# The gate's test enable is scan_en, so the spares shift in scan mode, and its enable is a flip-flop
# whose D sits on a tie-high cell, so the spares take no clock edge in function. A tie straight on the
# enable would stop their clock in the timer too and leave their pins unconstrained. A metal-only change
# that uses a spare flip-flop opens its region's gate by moving that D onto the tie-low cell beside it.
# Each region's gate feeds a local tree, so a used spare sees local skew.
set high_master [$db findMaster TIEHIx1_ASAP7_75t_L]
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
set region_columns [expr {($columns + 3) / 4}]
set region_rows [expr {($rows + 3) / 4}]
set region_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_*_sdfh_* [$inst getName]]} continue
  set box [$inst getBBox]
  set column [expr {min(int(([$box xMin] - [$core xMin]) / ($pitch_x * 4)), $region_columns - 1)}]
  set row [expr {min(int(([$box yMin] - [$core yMin]) / ($pitch_y * 4)), $region_rows - 1)}]
  dict lappend region_flops [expr {$row * $region_columns + $column}] $inst
}
set gates 0
foreach region [lsort -integer [dict keys $region_flops]] {
  set flops [dict get $region_flops $region]
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $flops]}]
  set y [expr {$sum_y / [llength $flops]}]
  set name [format "spare_gate_%d" $region]

  # Place the tie-high cell, its opposite and the enable flip-flop beside the gate
  set tie [odb::dbInst_create $block $high_master "${name}_tiehi"]
  set high [odb::dbNet_create $block "${name}_high"]
  [$tie findITerm H] connect $high
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  $tie setDoNotTouch 1
  set opposite [odb::dbInst_create $block $tie_master "${name}_tielo"]
  $opposite setLocation [expr {$x + [$high_master getWidth]}] $y
  $opposite setPlacementStatus PLACED
  $opposite setDoNotTouch 1
  set enable_flop [odb::dbInst_create $block $flop_master "${name}_enable"]
  [$enable_flop findITerm CLK] connect $clock_net
  [$enable_flop findITerm SE] connect $scan_enable
  [$enable_flop findITerm D] connect $high
  $high setDoNotTouch 1
  set enable [odb::dbNet_create $block "${name}_open"]
  [$enable_flop findITerm QN] connect $enable
  $enable_flop setLocation $x [expr {$y + $row_height}]
  $enable_flop setPlacementStatus PLACED

  # Hang the region's flip-flops on the gate
  set gate [odb::dbInst_create $block $gate_master $name]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm SE] connect $scan_enable
  [$gate findITerm ENA] connect $enable
  set gated [odb::dbNet_create $block "${name}_clock"]
  $gated setSigType CLOCK
  [$gate findITerm GCLK] connect $gated
  foreach inst $flops {
    set pin [$inst findITerm CLK]
    $pin disconnect
    $pin connect $gated
  }
  $gate setLocation [expr {$x + [$high_master getWidth] + [$tie_master getWidth]}] $y
  $gate setPlacementStatus PLACED
  incr gates
  puts "Spare cells: gate $name clocks [llength $flops] spare flip-flops"
}
puts "Spare cells: $gates spare clock gates"
