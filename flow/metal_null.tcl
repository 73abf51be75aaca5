# Null metal change: signal nets spread over the block lose their wires

foreach name {METAL_BASE_DB METAL_CHANGED_DB METAL_NETS METAL_NULL_COLUMNS METAL_NULL_ROWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "null change: $name is not set"
  }
}
read_db $::env(METAL_BASE_DB)
set block [ord::get_db_block]

# Pick in each bin of the core the candidate whose pin centre lies nearest the bin's centre
# Candidates are routed signal nets of two pins or more, none on a port or on a supply or clock pin.
set core [$block getCoreArea]
set columns $::env(METAL_NULL_COLUMNS)
set rows $::env(METAL_NULL_ROWS)
set width [expr {double([$core xMax] - [$core xMin]) / $columns}]
set height [expr {double([$core yMax] - [$core yMin]) / $rows}]
set best [dict create]
set candidates 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] < 2} continue
  set clock_pin 0
  set x 0.0
  set y 0.0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      set clock_pin 1
      break
    }
    lassign [$iterm getAvgXY] found px py
    if {!$found} {
      set clock_pin 1
      break
    }
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  if {$clock_pin} continue
  incr candidates
  set count [llength [$net getITerms]]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set column [expr {int(($x - [$core xMin]) / $width)}]
  set row [expr {int(($y - [$core yMin]) / $height)}]
  if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
  set distance [expr {hypot($x - [$core xMin] - ($column + 0.5) * $width, $y - [$core yMin] - ($row + 0.5) * $height)}]
  set key $column,$row
  if {![dict exists $best $key] || $distance < [lindex [dict get $best $key] 0]
      || ($distance == [lindex [dict get $best $key] 0] && [$net getName] < [lindex [dict get $best $key] 1])} {
    dict set best $key [list $distance [$net getName]]
  }
}
puts "null change: $candidates candidate nets, [dict size $best] of [expr {$columns * $rows}] bins hold one"

# Destroy the picked nets' wires and write the changed database and its list
set handle [open $::env(METAL_NETS) w]
set pins 0
foreach key [lsort -dictionary [dict keys $best]] {
  set net [$block findNet [lindex [dict get $best $key] 1]]
  odb::dbWire_destroy [$net getWire]
  incr pins [llength [$net getITerms]]
  puts $handle [$net getName]
}
close $handle
puts "null change: [dict size $best] nets with $pins pins lose their wires, listed in $::env(METAL_NETS)"
write_db $::env(METAL_CHANGED_DB)
puts "null change: wrote $::env(METAL_CHANGED_DB)"
