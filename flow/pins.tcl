# Jayapura-EQ pin placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {$die_width / 2}]

# Keep edge pins clear of the memory pairs flush with the corners
set small_memory_height [ord::dbu_to_microns [[[ord::get_db] findMaster fakeram7_256x32] getHeight]]
set clearance 4.0

# Port groups in bus order
# The names are sorted, not the ports: a port object's text is its memory address, and sorting
# those made the pin order change with the checkout's path.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched [lmap port [get_ports $pattern] {get_full_name $port}]
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Element input on the west edge, between the staging pairs
set low [expr {$core_bottom + $small_memory_height + $clearance}]
set high [expr {$core_top - $small_memory_height - $clearance}]
set_io_pin_constraint -region left:$low-$high -group -order \
  -pin_names [port_names {in_valid in_first in_last in_pilot in_channel* in_minislot* in_wset* in_i* in_q*}]

# Equalized output on the east edge, above the noise tables
set low [expr {$core_bottom + $small_memory_height + $clearance}]
set high [expr {$core_top - $clearance}]
set_io_pin_constraint -region right:$low-$high -group -order \
  -pin_names [port_names {out_valid out_tag* out_scale* out_i* out_q*}]

# Register ring at the east end of the north edge, over the ring node
set high [expr {$die_width - $clearance}]
set low [expr {$high - 36.0}]
set_io_pin_constraint -region top:$low-$high -group -order \
  -pin_names [port_names {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]

# Clock, reset and test at the middle of the south edge
set low [expr {$middle - 30.0}]
set high [expr {$middle + 30.0}]
set_io_pin_constraint -region bottom:$low-$high -group -order \
  -pin_names [port_names {scan_in* scan_en rst_n clk test_mode scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5

# Keep the revision cells and their nets out of the tie fan-out repair that follows
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match revision_cells.* [$inst getName]]} { lappend revision_cells $inst }
}
if {[llength $revision_cells] != 8} {
  error "Pins: found [llength $revision_cells] revision cells, expected 8"
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
  }
}
