# Metal-only route: design rules around the changed nets

source [file join [file dirname [info script]] metal_wires.tcl]
foreach name {METAL_OUT METAL_NETS METAL_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal check: $name is not set"
  }
}
if {![file exists $::env(METAL_OUT)]} {
  error "metal check: $::env(METAL_OUT) not found"
}
set start [clock seconds]
read_db $::env(METAL_OUT)
set block [ord::get_db_block]
set changed [dict create]
foreach name [metal_read_names $::env(METAL_NETS)] {
  dict set changed $name 1
}

# Gather the changed nets' boxes by tile
# A check of the whole die took 27.8 GB, and one of a 60 um square 11.5 GB, so the router's checker
# runs tile by tile on the parts of each tile that changed nets reach.
set micron [$block getDbUnitsPerMicron]
set tile_um 25
if {[info exists ::env(METAL_CHECK_TILE)] && $::env(METAL_CHECK_TILE) ne ""} {
  set tile_um $::env(METAL_CHECK_TILE)
}
set tile_size [expr {int($tile_um * $micron)}]
set reach [expr {int(0.5 * $micron)}]
set margin [expr {int(1.0 * $micron)}]
set die [$block getDieArea]
set tiles [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal check: changed net $name not found"
  }
  foreach box [metal_net_boxes $net] {
    lassign $box - x1 y1 x2 y2
    for {set tx [expr {$x1 / $tile_size}]} {$tx <= $x2 / $tile_size} {incr tx} {
      for {set ty [expr {$y1 / $tile_size}]} {$ty <= $y2 / $tile_size} {incr ty} {
        set clipped [list [expr {max($x1, $tx * $tile_size)}] [expr {max($y1, $ty * $tile_size)}] \
          [expr {min($x2, ($tx + 1) * $tile_size)}] [expr {min($y2, ($ty + 1) * $tile_size)}]]
        if {[dict exists $tiles $tx,$ty]} {
          lassign [dict get $tiles $tx,$ty] u1 v1 u2 v2
          lassign $clipped c1 d1 c2 d2
          set clipped [list [expr {min($u1, $c1)}] [expr {min($v1, $d1)}] [expr {max($u2, $c2)}] [expr {max($v2, $d2)}]]
        }
        dict set tiles $tx,$ty $clipped
      }
    }
  }
}
puts "metal check: [dict size $changed] changed nets reach [dict size $tiles] tiles of $tile_um um"

# Check each tile's changed area with a margin, and keep markers inside that area
# Shapes are cut at the window's edge, which gives false width and line-end markers there, so a marker
# counts only in the area of its own tile, 1 um or more inside the window. A marker between two held nets
# is counted but does not fail, since the comparison holds those wires to the base.
set failing {}
set blocks {}
set held_markers 0
set checked 0
foreach key [lsort -dictionary [dict keys $tiles]] {
  lassign [split $key ,] tx ty
  lassign [dict get $tiles $key] x1 y1 x2 y2
  set area [list [expr {max($x1 - $reach, $tx * $tile_size)}] [expr {max($y1 - $reach, $ty * $tile_size)}] \
    [expr {min($x2 + $reach, ($tx + 1) * $tile_size)}] [expr {min($y2 + $reach, ($ty + 1) * $tile_size)}]]
  lassign $area a1 b1 a2 b2
  set window [list [expr {max($a1 - $margin, [$die xMin])}] [expr {max($b1 - $margin, [$die yMin])}] \
    [expr {min($a2 + $margin, [$die xMax])}] [expr {min($b2 + $margin, [$die yMax])}]]
  set report $::env(METAL_WORK)/check_drc_${tx}_${ty}.rpt
  file delete $report
  drt::check_drc -box $window -output_file $report
  if {![file exists $report]} {
    error "metal check: no report from the check of tile $key"
  }

  # Read the markers: type, sources, box
  set handle [open $report]
  set lines [split [read $handle] "\n"]
  close $handle
  set type ""
  set sources {}
  foreach line $lines {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.*)$} $line - type]} {
      set sources {}
      continue
    }
    # Split the sources at spaces, not as a list, since escaped names such as a\[0\] lose their backslashes
    if {[regexp {^srcs:(.*)$} $line - sources]} {
      continue
    }
    if {[regexp {^bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line - m1 n1 m2 n2 layer]} {
      set x [expr {round(($m1 + $m2) / 2.0 * $micron)}]
      set y [expr {round(($n1 + $n2) / 2.0 * $micron)}]
      if {$x < $a1 || $x >= $a2 || $y < $b1 || $y >= $b2} continue
      set touched {}
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source] && [dict exists $changed [string range $source 4 end]]} {
          lappend touched [string range $source 4 end]
        }
      }
      if {[llength $touched]} {
        lappend failing "$type on $layer at ($m1, $n1) - ($m2, $n2):[string trim $sources]"
        foreach name $touched {
          lappend blocks [list $name $layer $m1 $n1 $m2 $n2]
        }
      } else {
        incr held_markers
      }
    } else {
      error "metal check: line not understood in $report: $line"
    }
  }
  incr checked
  puts "metal check: tile $key, [llength $failing] markers on changed nets so far ([expr {[clock seconds] - $start}] s)"
}
puts "metal check: $checked tiles checked, [llength $failing] markers on changed nets, $held_markers between held nets only ([expr {[clock seconds] - $start}] s)"
set handle [open $::env(METAL_WORK)/check_markers.txt w]
foreach marker $failing {
  puts $handle $marker
}
close $handle
set handle [open $::env(METAL_WORK)/check_blocks.txt w]
foreach block_line $blocks {
  puts $handle $block_line
}
close $handle
foreach marker [lrange $failing 0 19] {
  puts "metal check: marker $marker"
}

# Set a failing result aside, so that metal-finish cannot take it
if {$checked == 0 || [llength $failing]} {
  file rename -force $::env(METAL_OUT) $::env(METAL_OUT).drc_failed
  error "metal check: FAIL, [llength $failing] markers on changed nets; result moved to $::env(METAL_OUT).drc_failed"
}
puts "metal check: PASS"
