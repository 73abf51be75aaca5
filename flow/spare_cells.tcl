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
