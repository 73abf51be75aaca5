# Placement repair

# Place each ring output's port buffer beside its pin
# The hand-off timing model re-evaluates the driver of an output port with a lumped load, so a long wire
# behind that driver makes the model early: ring_out_valid came out 5.95 ps (3.3%) early against flat
# timing on the first C0 layout. The ring outputs have nanoseconds of slack, so the long wire goes ahead
# of the buffer instead, and the design repair below buffers it. Detailed placement legalizes them.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match ring_out_* [$bterm getName]]} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "Placement repair: [$bterm getName] is not driven by a buffer"
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set width [[$driver getMaster] getWidth]
  set height [[$driver getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $height))}]
  $driver setLocation $x $y
  incr moved
}
puts "Placement repair: $moved ring output buffers placed beside their pins"
estimate_parasitics -placement

# Buffer the scan enable tree, which the design repair skips while functional mode holds scan_en at 0
unset_case_analysis [get_ports scan_en]
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

# Repair setup after design repair, so that detailed placement legalizes the new cells
estimate_parasitics -placement
repair_timing_helper -setup
