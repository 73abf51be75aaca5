# Metal-only route: changed nets with markers taken off again

source [file join [file dirname [info script]] metal_wires.tcl]
foreach name {METAL_FAILED_DB METAL_BLOCKS METAL_CHANGED_DB METAL_NETS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal reroute: $name is not set"
  }
}
if {![file exists $::env(METAL_FAILED_DB)] || ![file exists $::env(METAL_BLOCKS)]} {
  error "metal reroute: $::env(METAL_FAILED_DB) or $::env(METAL_BLOCKS) not found"
}
read_db $::env(METAL_FAILED_DB)
set block [ord::get_db_block]

# Read the nets that the rule check marked
set names [dict create]
set handle [open $::env(METAL_BLOCKS)]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 6} {
    error "metal reroute: line not understood in $::env(METAL_BLOCKS): $line"
  }
  dict set names [lindex $line 0] 1
}
close $handle
if {[dict size $names] == 0} {
  error "metal reroute: $::env(METAL_BLOCKS) names no net"
}

# Destroy their wires and write the database and list of the second round
set handle [open $::env(METAL_NETS) w]
foreach name [lsort [dict keys $names]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "metal reroute: net $name is missing or has no wire"
  }
  odb::dbWire_destroy [$net getWire]
  puts $handle $name
}
close $handle
write_db $::env(METAL_CHANGED_DB)
puts "metal reroute: [dict size $names] nets lose their wires again, listed in $::env(METAL_NETS)"
