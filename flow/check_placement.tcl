# Placed design checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
puts "Placement check: [file tail $::env(CHECK_ODB)] against [file tail $::env(CHECK_SDC)]"
set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "Placement check: FAIL $message"
}

# Turn every query that matches nothing into an error while the constraints are read
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::checked_COMMAND {*}$args]]
    if {![llength $found] && "-quiet" ni $args} {
      error "COMMAND [join $args] matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "constraints: $message"
} else {
  puts "Placement check: every name in the constraints matches"
}
source $::env(SET_RC_TCL)

# True where every path from or to an object is bounded by set_max_delay, as asynchronous inputs are
proc bounded {direction object} {
  set ends [find_timing_paths -path_delay max $direction $object -group_path_count 100]
  foreach end $ends {
    if {![$end is_path_delay]} { return 0 }
  }
  return [llength $ends]
}

# Unconstrained endpoints, unclocked registers, loops and unbounded ports
foreach {kind flags} {
  "unconstrained endpoints" {0 0 0 0 1 0 0}
  "register clock pins without a clock" {0 0 0 1 0 0 0}
  "combinational loops" {0 0 0 0 0 1 0}
  "generated clocks without a master" {0 0 0 0 0 0 1}
  "inputs without an input delay or bound" {1 0 0 0 0 0 0}
  "outputs without an output delay or bound" {0 1 0 0 0 0 0}
} {
  set found {}
  foreach finding [sta::check_timing_cmd {*}$flags] {
    foreach name [lrange $finding 1 end] {
      if {[string match inputs* $kind] && [bounded -from [get_ports $name]]} continue
      if {[string match outputs* $kind] && [bounded -to [get_ports $name]]} continue
      if {[string match unconstrained* $kind] && [bounded -to [get_pins $name]]} continue
      lappend found $name
    }
  }
  if {[llength $found]} {
    fail "[llength $found] $kind, such as [lrange $found 0 4]"
  } else {
    puts "Placement check: no $kind"
  }
}

# Macros: placed and fixed, inside the core, on the grid, in a legal orientation, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY MX R180}} {
    fail "macro $name is turned to [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      fail "macros $name and [$other getName] overlap"
    }
  }
}
puts "Placement check: [llength $macros] macros read"

# Supplies: every supply pin on a supply net of its kind, and each grid in one piece
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose]} {
  fail "[llength $loose] supply pins are not on a supply net, such as [lrange $loose 0 4]"
} else {
  puts "Placement check: every supply pin is connected"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "grid of [$net getName]: $message"
  } else {
    puts "Placement check: grid of [$net getName] is in one piece"
  }
}

if {$failures} {
  error "Placement check: $failures failures"
}
puts "Placement check: passed"
