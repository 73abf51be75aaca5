# Metal-only route: the routed nets spliced into the changed database, and their checks

source [file join [file dirname [info script]] metal_wires.tcl]
foreach name {METAL_CHANGED_DB METAL_NETS METAL_WORK METAL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal route: $name is not set"
  }
}
set start [clock seconds]
read_db $::env(METAL_CHANGED_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routed wires
set metal_wires [dict create]
set metal_vias [dict create]
if {![file exists $::env(METAL_WORK)/wires.tcl]} {
  error "metal route: $::env(METAL_WORK)/wires.tcl not found"
}
source $::env(METAL_WORK)/wires.tcl
set changed [metal_read_names $::env(METAL_NETS)]
set listed [dict create]

# Write each changed net's wire, and read it back
foreach name $changed {
  dict set listed $name 1
  if {![dict exists $metal_wires $name]} {
    error "metal route: no routed wire for $name"
  }
  set net [$block findNet $name]
  set tokens [dict get $metal_wires $name]
  metal_encode_wire $net $tokens $metal_vias
  if {[metal_wire_tokens $net] ne $tokens} {
    error "metal route: the wire written for $name differs from the routed one"
  }
}
puts "metal route: [llength $changed] wires spliced ([expr {[clock seconds] - $start}] s)"

# Check that each changed net joins all its pins, with no piece left apart
set open 0
foreach name $changed {
  set apart [metal_opens [$block findNet $name]]
  if {[llength $apart]} {
    incr open
    puts "metal route: open net $name, apart from its first pin: [lrange $apart 0 5]"
  }
}
puts "metal route: [llength $changed] changed nets checked for opens, $open open ([expr {[clock seconds] - $start}] s)"

# Index the changed nets' wire and pin boxes by layer and by 1 um tile
# The router saw the held wires only as special wires, so overlaps with them are looked for here. A held
# wire that still reaches a pin moved onto a changed net overlaps that pin.
set tile 1000
set coarse 10000
set changed_boxes [dict create]
set coarse_tiles [dict create]
foreach name $changed {
  foreach box [metal_net_boxes [$block findNet $name]] {
    lassign $box layer x1 y1 x2 y2 group
    for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
      for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
        dict lappend changed_boxes $layer,$tx,$ty [list $x1 $y1 $x2 $y2 $name]
        dict set coarse_tiles [expr {$tx * $tile / $coarse}],[expr {$ty * $tile / $coarse}] 1
      }
    }
  }
}

# Report a box of another net that overlaps a changed net's box
proc check_short {layer x1 y1 x2 y2 owner} {
  global changed_boxes tile coarse coarse_tiles shorts
  set near 0
  for {set cx [expr {$x1 / $coarse}]} {$cx <= $x2 / $coarse && !$near} {incr cx} {
    for {set cy [expr {$y1 / $coarse}]} {$cy <= $y2 / $coarse} {incr cy} {
      if {[dict exists $coarse_tiles $cx,$cy]} {
        set near 1
        break
      }
    }
  }
  if {!$near} {
    return
  }
  for {set tx [expr {$x1 / $tile}]} {$tx <= $x2 / $tile} {incr tx} {
    for {set ty [expr {$y1 / $tile}]} {$ty <= $y2 / $tile} {incr ty} {
      if {![dict exists $changed_boxes $layer,$tx,$ty]} continue
      foreach box [dict get $changed_boxes $layer,$tx,$ty] {
        lassign $box u1 v1 u2 v2 name
        if {$u1 < $x2 && $x1 < $u2 && $v1 < $y2 && $y1 < $v2} {
          dict set shorts "$name and $owner on $layer at $u1 $v1" 1
        }
      }
    }
  }
}

# Check every other net's wires, special wires and pins against them
set shorts [dict create]
foreach net [$block getNets] {
  if {[dict exists $listed [$net getName]]} {
    continue
  }
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          lassign [$sbox getViaXY] x y
          foreach box [$via getBoxes] {
            check_short [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] [$net getName]
          }
        } else {
          check_short [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] [$net getName]
        }
      }
    }
    continue
  }
  foreach box [metal_net_boxes $net] {
    check_short {*}[lrange $box 0 4] [$net getName]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $listed [$net getName]]} continue
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      check_short [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
puts "metal route: [dict size $shorts] overlaps of changed wires with other nets and pins ([expr {[clock seconds] - $start}] s)"
foreach short [lrange [dict keys $shorts] 0 19] {
  puts "metal route: overlap of $short"
}

if {$open || [dict size $shorts]} {
  error "metal route: $open open nets and [dict size $shorts] overlaps"
}

# Write the routed database
write_db $::env(METAL_OUT)
puts "metal route: wrote $::env(METAL_OUT) ([expr {[clock seconds] - $start}] s)"
