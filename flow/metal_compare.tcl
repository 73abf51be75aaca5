# Metal-only route: wires of every net outside the changed list, before and after

source [file join [file dirname [info script]] metal_wires.tcl]
foreach name {METAL_BEFORE METAL_AFTER METAL_NETS METAL_DUMPS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal compare: $name is not set"
  }
}
set changed [dict create]
foreach name [metal_read_names $::env(METAL_NETS)] {
  dict set changed $name 1
}
file mkdir $::env(METAL_DUMPS)

# Dump each net's wire, and each special net's shapes, one net a line
proc dump_wires {file dump} {
  if {![file exists $file]} {
    error "metal compare: $file not found"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set handle [open $dump w]
  set wires [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      set shapes {}
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            lappend shapes [list via [$via getName] {*}[$sbox getViaXY]]
          } else {
            lappend shapes [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
          }
        }
      }
      set wire [list special {*}[lsort $shapes]]
    } else {
      set wire [metal_wire_tokens $net]
    }
    dict set wires [$net getName] $wire
    puts $handle [list [$net getName] $wire]
  }
  close $handle
  odb::dbDatabase_destroy $db
  puts "metal compare: [dict size $wires] nets of $file dumped to $dump"
  return $wires
}

set before [dump_wires $::env(METAL_BEFORE) $::env(METAL_DUMPS)/before.wires]
set after [dump_wires $::env(METAL_AFTER) $::env(METAL_DUMPS)/after.wires]

# Compare every net outside the list
set compared 0
set differ {}
dict for {name wire} $before {
  if {[dict exists $changed $name]} continue
  incr compared
  if {![dict exists $after $name]} {
    lappend differ "$name (missing after)"
  } elseif {[dict get $after $name] ne $wire} {
    lappend differ $name
  }
}
foreach name [dict keys $after] {
  if {![dict exists $before $name] && ![dict exists $changed $name]} {
    lappend differ "$name (new after)"
  }
}
puts "metal compare: $compared nets outside the list compared, [llength $differ] differ"
foreach name [lrange $differ 0 19] {
  puts "metal compare: differs: $name"
}
if {$compared == 0 || [llength $differ]} {
  error "metal compare: FAIL"
}
puts "metal compare: PASS"
