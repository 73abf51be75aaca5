# Memory macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Pin channel between the two memories of a facing pair, and the gap between pairs
set channel 14.0
set pair_gap 4.0

# Room left at the east end of the north edge for the ring node
set ring_node_width 40.0

# Find the memories by master and sort them by index
set weights {}
set staging {}
set noise {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend weights [$inst getName]
  } elseif {$master eq "fakeram7_256x32" && [string match *noise* [$inst getName]]} {
    lappend noise [$inst getName]
  } elseif {$master eq "fakeram7_256x32"} {
    lappend staging [$inst getName]
  }
}
set weights [lsort -dictionary $weights]
set staging [lsort -dictionary $staging]
set noise [lsort -dictionary $noise]
puts "Macro placement: [llength $staging] staging banks, [llength $weights] weight memories, [llength $noise] noise tables"
if {[llength $staging] != 4 || [llength $noise] != 4 || [llength $weights] < 6 || [llength $weights] > 8} {
  error "Macro placement: the floorplan holds 4 staging banks, 6 to 8 weight memories and 4 noise tables"
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Place a facing pair from its west edge: the west memory is mirrored so both pin edges face the channel
proc place_pair {west east x y channel} {
  lassign [macro_size $west] width
  place_macro -macro_name $west -location [list $x $y] -orientation MY -exact
  place_macro -macro_name $east -location [list [expr {$x + $width + $channel}] $y] -orientation R0 -exact
}

lassign [macro_size [lindex $staging 0]] small_width small_height
set small_pair [expr {2 * $small_width + $channel}]

# Staging banks in the west column, S0 and S1 at the north, S2 and S3 at the south
place_pair [lindex $staging 0] [lindex $staging 1] $core_left [expr {$core_top - $small_height}] $channel
place_pair [lindex $staging 2] [lindex $staging 3] $core_left $core_bottom $channel

# Noise tables at the south-east, the last pair flush with the east edge
set x [expr {$core_right - $small_pair}]
place_pair [lindex $noise 2] [lindex $noise 3] $x $core_bottom $channel
set x [expr {$x - $pair_gap - $small_pair}]
place_pair [lindex $noise 0] [lindex $noise 1] $x $core_bottom $channel

# Weight memories in facing pairs along the north edge, centred between the west column and the ring node
# With an odd count the last memory stands alone, mirrored so that its pins face the free core to the east.
lassign [macro_size [lindex $weights 0]] weight_width weight_height
set pairs [expr {[llength $weights] / 2}]
set single [expr {[llength $weights] % 2}]
set weight_pair [expr {2 * $weight_width + $channel}]
set row_width [expr {$pairs * $weight_pair + ($pairs - 1 + $single) * $pair_gap + $single * $weight_width}]
set span_left [expr {$core_left + $small_pair}]
set span_right [expr {$core_right - $ring_node_width}]
set room [expr {$span_right - $span_left - $row_width}]
if {$room < 2 * $channel} {
  error "Macro placement: the weight row needs [format %.1f $row_width] um and has [format %.1f [expr {$span_right - $span_left}]] um"
}
set x [expr {$span_left + $room / 2}]
set y [expr {$core_top - $weight_height}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  place_pair [lindex $weights [expr {2 * $pair}]] [lindex $weights [expr {2 * $pair + 1}]] $x $y $channel
  set x [expr {$x + $weight_pair + $pair_gap}]
}
if {$single} {
  place_macro -macro_name [lindex $weights end] -location [list $x $y] -orientation MY -exact
}

# Fix every memory and report where it went
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "Macro placement: %-50s %-4s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
}

# Limit cell density in each pin channel, which must keep room for hold buffers at the memory inputs
# The limit is marked soft because the detailed placer treats a hard partial blockage as full.
set halo [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set channel_width [ord::microns_to_dbu $channel]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "MY"} continue
  set box [$inst getBBox]
  set x_low [expr {[$box xMax] + $halo}]
  set x_high [expr {[$box xMax] + $channel_width - $halo}]
  set blockage [odb::dbBlockage_create $block $x_low [$box yMin] $x_high [$box yMax]]
  $blockage setMaxDensity 50
  $blockage setSoft
}
