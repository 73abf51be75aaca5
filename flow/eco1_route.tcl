# ECO E1 detailed routing
#
# Routes a database that an ECO round wrote after its incremental global route, in one of three
# modes (ECO_ROUTE_MODE):
#   changed    only the nets that lost their wires in the round, and the nets of every cell whose pin
#              stopped an earlier attempt with DRT-1231 (ECO_ROUTE_EXTRA), whose wires are removed too
#   keepclock  every net on its guides, the clock nets keeping the wires that they still have
#   all        every net on its guides
# DRT-1231 (a pin without an access point) stops the router; the pin is then added to ECO_ROUTE_EXTRA
# and the session exits with status 3, so that make runs the next attempt from the same database.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]
foreach name {ECO_ROUTE_IN ECO_ROUTE_OUT ECO_ROUTE_MODE ECO_ROUTE_EXTRA ECO_LOG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO route: $name is not set"
  }
}
set mode $::env(ECO_ROUTE_MODE)
if {$mode ni {changed keepclock all}} {
  error "ECO route: unknown mode $mode"
}
read_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_IN)
set block [ord::get_db_block]

# Pins that stopped earlier attempts, one per line, as the database names them
set extra_pins {}
if {[file exists $::env(ECO_ROUTE_EXTRA)]} {
  set handle [open $::env(ECO_ROUTE_EXTRA)]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend extra_pins [string trim $line]
    }
  }
  close $handle
}

set removed 0
set kept 0
if {$mode eq "changed"} {
  # Remove the wires of every net of a cell whose pin had no access point
  foreach pin $extra_pins {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
      error "ECO route: the cell of $pin is not in the database"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
      }
    }
  }
  puts "ECO route: changed nets, and $removed nets of the cells of [llength $extra_pins] pins that stopped earlier attempts"
} else {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue

    # Keep the wire of a net without guides, which the router would leave unrouted
    if {[llength [$net getGuides]] == 0 || ($mode eq "keepclock" && [$net getSigType] eq "CLOCK")} {
      incr kept
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  puts "ECO route: mode $mode, $removed nets lose their wires and are routed again on their guides, $kept keep theirs"
}

# Stop early on a net that needs routing but has no guides, which the router would skip
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getGuides]]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "ECO route: [llength $unguided] nets without wires have no guides, first [lrange $unguided 0 9]"
}

# Route in detail with the flow's settings
set_thread_count $::env(NUM_CORES)
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error "ECO route: detailed routing stopped: $message"
  }

  # Name the pin for the next attempt
  after 2000
  set handle [open $::env(ECO_LOG)]
  set pin_name ""
  foreach line [split [read $handle] "\n"] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $handle
  if {$pin_name eq ""} {
    error "ECO route: detailed routing stopped on DRT-1231, and $::env(ECO_LOG) does not name the pin"
  }
  set handle [open $::env(ECO_ROUTE_EXTRA) a]
  puts $handle $pin_name
  close $handle
  puts "ECO route: retry, $pin_name has no access point"
  exit 3
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]} {
  repair_antennas
  detailed_route {*}$route_args
}

# Fill and write the routed database
global_connect
filler_placement $::env(FILL_CELLS)
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] || ![design_is_routed]} {
  error "ECO route: [llength $unrouted] nets without wires, first [lrange $unrouted 0 9]"
}
puts "ECO route: wrote $::env(RESULTS_DIR)/$::env(ECO_ROUTE_OUT)"
