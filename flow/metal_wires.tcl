# Wire procedures of the metal-only route

# Read a list of net names, one a line
proc metal_read_names {file} {
  if {![file exists $file]} {
    error "metal route: $file not found"
  }
  set handle [open $file]
  set names {}
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend names $line
    }
  }
  close $handle
  return $names
}

# Decode a net's wire into tokens that name every object
# A junction refers to the point or via that it starts from by its count in the wire, so that two
# databases give the same tokens for the same wire.
proc metal_wire_tokens {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }

  # Rectangle offsets are read from the opcodes, since the decoder returns them only by reference
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects $i
    }
  }

  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set tokens {}
  set count 0
  set counts [dict create]
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode \
      $::odb::dbWireDecoder_END_DECODE {
        break
      } $::odb::dbWireDecoder_PATH {
        lappend tokens [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend tokens [list junction [dict get $counts [$decoder getJunctionValue]] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend tokens [list short [dict get $counts [$decoder getJunctionValue]] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend tokens [list virtual [dict get $counts [$decoder getJunctionValue]] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        dict set counts [$decoder getJunctionId] [incr count]
        lappend tokens [list point {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        dict set counts [$decoder getJunctionId] [incr count]
        lappend tokens [list point {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_TECH_VIA {
        dict set counts [$decoder getJunctionId] [incr count]
        lappend tokens [list techvia [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_VIA {
        dict set counts [$decoder getJunctionId] [incr count]
        lappend tokens [list via [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        set rects [lassign $rects index]
        lappend tokens [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      } $::odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend tokens [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $::odb::dbWireDecoder_BTERM {
        lappend tokens [list bterm [[$decoder getBTerm] getName]]
      } $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend tokens [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } default {
        error "metal route: net [$net getName] has wire opcode $opcode, which is not handled"
      }
  }
  return $tokens
}

# Layer boxes of a block via, each as {layer xMin yMin xMax yMax}
proc metal_via_boxes {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $boxes]
}

# Find a block via by name, or create it from its layer boxes
# The router may generate vias that the changed database does not have yet.
proc metal_block_via {block name boxes} {
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    if {[metal_via_boxes $via] ne [lsort $boxes]} {
      error "metal route: via $name differs between the routing session and the changed database"
    }
    return $via
  }
  set tech [[$block getDb] getTech]
  set via [odb::dbVia_create $block $name]
  foreach box $boxes {
    lassign $box layer_name x1 y1 x2 y2
    odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
  }
  puts "metal route: via $name added"
  return $via
}

# Write tokens as a net's new wire
proc metal_encode_wire {net tokens vias} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    error "metal route: net [$net getName] already has a wire"
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count 0
  set length [llength $tokens]
  for {set i 0} {$i < $length} {incr i} {
    set token [lindex $tokens $i]
    set arguments [lassign $token kind]
    switch -- $kind {
      path {
        lassign $arguments layer_name type
        set layer [$tech findLayer $layer_name]
        set next [lindex $tokens [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
            $encoder newPath $layer $type [metal_rule $block {*}[lrange $next 1 2]]
          incr i
        } else {
          $encoder newPath $layer $type
        }
      }
      junction {
        lassign $arguments reference type
        set next [lindex $tokens [expr {$i + 1}]]
        if {[lindex $next 0] eq "rule"} {
          $encoder newPath [dict get $junctions $reference] $type [metal_rule $block {*}[lrange $next 1 2]]
          incr i
        } else {
          $encoder newPath [dict get $junctions $reference] $type
        }
      }
      short {
        lassign $arguments reference layer_name type
        $encoder newPathShort [dict get $junctions $reference] [$tech findLayer $layer_name] $type
      }
      virtual {
        lassign $arguments reference layer_name type
        $encoder newPathVirtualWire [dict get $junctions $reference] [$tech findLayer $layer_name] $type
      }
      point {
        dict set junctions [incr count] [$encoder addPoint {*}$arguments]
      }
      techvia {
        set via [$tech findVia [lindex $arguments 0]]
        if {$via eq "NULL"} {
          error "metal route: technology via [lindex $arguments 0] not found"
        }
        dict set junctions [incr count] [$encoder addTechVia $via]
      }
      via {
        dict set junctions [incr count] [$encoder addVia [metal_block_via $block [lindex $arguments 0] [dict get $vias [lindex $arguments 0]]]]
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        lassign $arguments inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        $encoder addITerm $iterm
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $arguments 0]]
      }
      rule {
        error "metal route: net [$net getName] has a rule that follows no path"
      }
    }
  }
  $encoder end
}

# Find the layer rule of a non-default rule of the block or of the technology
proc metal_rule {block name layer_name} {
  set rule [$block findNonDefaultRule $name]
  if {$rule eq "NULL"} {
    set rule [[[$block getDb] getTech] findNonDefaultRule $name]
  }
  if {$rule eq "NULL"} {
    error "metal route: non-default rule $name not found"
  }
  set layer_rule [$rule getLayerRule [[[$block getDb] getTech] findLayer $layer_name]]
  if {$layer_rule eq "NULL"} {
    error "metal route: non-default rule $name has no rule on $layer_name"
  }
  return $layer_rule
}

# Shapes of a net's wire: {layer xMin yMin xMax yMax} for segments and patches, {via kind name x y} for vias
proc metal_wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set rects {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend rects $i
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set shapes {}
  set positions [dict create]
  set started 0
  set x 0
  set y 0
  set layer ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $opcode \
      $::odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set started 0
      } $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE - $::odb::dbWireDecoder_JUNCTION {
        lassign [dict get $positions [$decoder getJunctionValue]] x y
        set layer [[$decoder getLayer] getName]
        set started [expr {$opcode == $::odb::dbWireDecoder_JUNCTION}]
      } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
        if {$started} {
          set shape [$wire getShape [$decoder getJunctionId]]
          lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        lassign [$decoder getPoint] x y
        dict set positions [$decoder getJunctionId] [list $x $y]
        set started 1
      } $::odb::dbWireDecoder_TECH_VIA - $::odb::dbWireDecoder_VIA {
        if {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
          set via [$decoder getTechVia]
          lappend shapes [list via tech [$via getName] $x $y]
        } else {
          set via [$decoder getVia]
          lappend shapes [list via block [$via getName] $x $y]
        }
        if {[[$via getBottomLayer] getName] eq $layer} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
        dict set positions [$decoder getJunctionId] [list $x $y]
        set started 1
      } $::odb::dbWireDecoder_RECT {
        set rects [lassign $rects index]
        lappend shapes [list $layer [expr {$x + [$wire getData $index]}] [expr {$y + [$wire getData [expr {$index + 1}]]}] \
          [expr {$x + [$wire getData [expr {$index + 2}]]}] [expr {$y + [$wire getData [expr {$index + 3}]]}]]
      }
  }
  return $shapes
}

# Union-find over shape indices
proc metal_find {parents_name i} {
  upvar $parents_name parents
  while {$parents($i) != $i} {
    set parents($i) $parents($parents($i))
    set i $parents($i)
  }
  return $i
}

# Layer boxes of a net: its wire, its vias and the pins that it connects
# Each box is {layer xMin yMin xMax yMax group}; boxes of one group are connected in any case.
proc metal_net_boxes {net} {
  set block [$net getBlock]
  set tech [[$block getDb] getTech]
  set boxes {}
  set group 0
  foreach shape [metal_wire_shapes $net] {
    incr group
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - kind name x y
      if {$kind eq "tech"} {
        set via [$tech findVia $name]
      } else {
        set via [$block findVia $name]
      }
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] wire$group]
      }
    } else {
      lappend boxes [list {*}$shape wire$group]
    }
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin:$name]
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin:[$bterm getName]]
      }
    }
  }
  return $boxes
}

# Pins of a net that its wire does not join to the first pin, and wire pieces joined to no pin
proc metal_opens {net} {
  set boxes [metal_net_boxes $net]
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    set parents($i) $i
  }

  # Join the boxes of one group
  set first [dict create]
  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $boxes $i 5]
    if {[dict exists $first $group]} {
      set parents([metal_find parents $i]) [metal_find parents [dict get $first $group]]
    } else {
      dict set first $group $i
    }
  }

  # Join boxes that touch on one layer
  set by_layer [dict create]
  for {set i 0} {$i < $count} {incr i} {
    dict lappend by_layer [lindex $boxes $i 0] $i
  }
  dict for {layer indices} $by_layer {
    set length [llength $indices]
    for {set a 0} {$a < $length} {incr a} {
      set i [lindex $indices $a]
      lassign [lindex $boxes $i] - x1 y1 x2 y2
      for {set b [expr {$a + 1}]} {$b < $length} {incr b} {
        set j [lindex $indices $b]
        lassign [lindex $boxes $j] - u1 v1 u2 v2
        if {$u1 <= $x2 && $x1 <= $u2 && $v1 <= $y2 && $y1 <= $v2} {
          set parents([metal_find parents $i]) [metal_find parents $j]
        }
      }
    }
  }

  # Every group must reach the first pin's piece
  set pins [lsort [lsearch -all -inline -glob [dict keys $first] pin:*]]
  if {[llength $pins] == 0} {
    return {}
  }
  set root [metal_find parents [dict get $first [lindex $pins 0]]]
  set apart {}
  foreach group [dict keys $first] {
    if {[metal_find parents [dict get $first $group]] != $root} {
      lappend apart $group
    }
  }
  return $apart
}
