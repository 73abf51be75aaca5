# Metal-only route: changed database checks and its DEF

source [file join [file dirname [info script]] metal_wires.tcl]
foreach name {METAL_CHANGED_DB METAL_NETS METAL_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal route: $name is not set"
  }
}
file mkdir $::env(METAL_WORK)
read_db $::env(METAL_CHANGED_DB)
set block [ord::get_db_block]

# Check the changed nets: present, signal nets, without wires
set changed [metal_read_names $::env(METAL_NETS)]
if {[llength $changed] == 0} {
  error "metal route: $::env(METAL_NETS) names no net"
}
set listed [dict create]
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal route: changed net $name is not in $::env(METAL_CHANGED_DB)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "metal route: changed net $name is a special or supply net"
  }
  if {[$net getWire] ne "NULL"} {
    error "metal route: changed net $name still has a wire; destroy it in the changed database"
  }
  dict set listed $name 1
}
puts "metal route: [dict size $listed] changed nets"

# Check that every other net with two terminals or more keeps a wire, since it is held as it is
set unrouted {}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} continue
  incr held
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  error "metal route: [llength $unrouted] nets outside the list have no wire, first [lrange $unrouted 0 9]"
}
puts "metal route: $held nets held"

# Write the DEF for the routing session, without the placement blockages
# The DEF reader refuses the soft partial blockages that write_def writes (DEFPARS-6543), and routing
# does not read them; the database itself keeps them.
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
write_def $::env(METAL_WORK)/changed.def
puts "metal route: wrote $::env(METAL_WORK)/changed.def"
