# Revision cell pairs

set block [ord::get_db_block]

# Instances that overlap a box, the pair's own cells aside
proc pair_blocked {x0 y0 x1 y1 own} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $own $inst] >= 0 || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 1 }
  }
  return 0
}

# Set each opposite cell against its revision cell, in the same row, and fix both there
# Legalization had moved some pairs apart. Where neither side of the revision cell is free, the pair
# moves together to the nearest free slot of its row or the rows next to it.
foreach opposite [$block getInsts] {
  if {![regexp {^revision_opposite_([0-9]+)$} [$opposite getName] -> bit]} continue
  set cell ""
  foreach inst [$block getInsts] {
    if {[regexp "^revision_cells\\.bits\\\\?\\\[$bit\\\\?\\\]" [$inst getName]]} { set cell $inst }
  }
  if {$cell eq ""} { error "Revision pairs: no revision cell for bit $bit" }
  set box [$cell getBBox]
  set width [[$opposite getMaster] getWidth]
  set height [$box getDY]
  set own [list $cell $opposite]
  set placed 0
  if {![pair_blocked [$box xMax] [$box yMin] [expr {[$box xMax] + $width}] [$box yMax] $own]} {
    $opposite setOrient [$cell getOrient]
    $opposite setLocation [$box xMax] [$box yMin]
    set placed 1
  } elseif {![pair_blocked [expr {[$box xMin] - $width}] [$box yMin] [$box xMin] [$box yMax] $own]} {
    $opposite setOrient [$cell getOrient]
    $opposite setLocation [expr {[$box xMin] - $width}] [$box yMin]
    set placed 1
  } else {
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set pair_width [expr {[$box getDX] + $width}]
    for {set step 1} {$step < 400 && !$placed} {incr step} {
      foreach dy [list 0 $height [expr {-$height}]] {
        set y [expr {[$box yMin] + $dy}]

        # Take the row segments at this height, since macros split rows
        set segments {}
        foreach candidate [$block getRows] {
          if {[[$candidate getBBox] yMin] == $y} { lappend segments $candidate }
        }
        foreach dx [list [expr {$step * $site}] [expr {-$step * $site}]] {
          set x [expr {[$box xMin] + $dx}]
          set row ""
          foreach candidate $segments {
            set row_box [$candidate getBBox]
            if {$x >= [$row_box xMin] && $x + $pair_width <= [$row_box xMax]} { set row $candidate }
          }
          if {$row eq ""} continue
          if {[pair_blocked $x $y [expr {$x + $pair_width}] [expr {$y + $height}] $own]} continue
          $cell setOrient [$row getOrient]
          $cell setLocation $x $y
          $opposite setOrient [$row getOrient]
          $opposite setLocation [expr {$x + [$box getDX]}] $y
          set placed 1
          break
        }
        if {$placed} break
      }
    }
  }
  if {!$placed} { error "Revision pairs: no free slot beside the revision cell of bit $bit" }
  $cell setPlacementStatus FIRM
  $opposite setPlacementStatus FIRM
  puts "Revision pairs: bit $bit, [[$cell getMaster] getName] and [[$opposite getMaster] getName] side by side"
}
