# Metal-only route: the changed nets routed in a session from the DEF

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] metal_wires.tcl]
foreach name {METAL_NETS METAL_WORK METAL_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal route: $name is not set"
  }
}
set start [clock seconds]

# Read the technology, the cells and the changed layout
# The layout comes from its DEF: routing a special-net copy read from the database crashed.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef [env_var_or_empty ADDITIONAL_LEFS] {
  read_lef $lef
}
read_def $::env(METAL_WORK)/changed.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the changed nets' names
set changed [dict create]
foreach name [metal_read_names $::env(METAL_NETS)] {
  dict set changed $name 1
}

# Hold every other net as a special net, its wire as special wires
# The router moves the wires of regular nets whatever their wire type, clock trunks included, and
# leaves special wires where they are.
set layers [dict create]
foreach layer [$tech getLayers] {
  dict set layers [$layer getName] $layer
}
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
  set shapes [metal_wire_shapes $net]
  if {[llength $shapes]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - kind name x y
        if {$kind eq "tech"} {
          set via [$tech findVia $name]
        } else {
          set via [$block findVia $name]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape layer x1 y1 x2 y2
        odb::dbSBox_create $swire [dict get $layers $layer] $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  incr held
}
set routed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getWire] ne "NULL"} {
    error "metal route: changed net $name is missing, special or routed in the DEF"
  }
  incr routed
}
puts "metal route: $held nets held with $boxes special shapes, $routed nets to route ([expr {[clock seconds] - $start}] s)"

# Keep the changed nets off the tracks beside clock wires on M4 and above
# In the null change on A0 one changed net laid along the register tree's root wire added 2.5 fF to
# it and 3.2 ps to every register's clock arrival. Pins lie below M4, so the obstructions block none.
set clearance [env_var_or_empty METAL_CLOCK_CLEARANCE]
if {$clearance eq ""} {
  set clearance 0
}
set obstructions 0
if {$clearance > 0} {
  set lowest [[$tech findLayer M4] getRoutingLevel]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $changed [$net getName]]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} continue
        set layer [$sbox getTechLayer]
        if {[$layer getRoutingLevel] < $lowest} continue
        set reach [expr {$clearance * [$layer getPitch]}]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          odb::dbObstruction_create $block $layer [$sbox xMin] [expr {[$sbox yMin] - $reach}] \
            [$sbox xMax] [expr {[$sbox yMax] + $reach}]
        } else {
          odb::dbObstruction_create $block $layer [expr {[$sbox xMin] - $reach}] [$sbox yMin] \
            [expr {[$sbox xMax] + $reach}] [$sbox yMax]
        }
        incr obstructions
      }
    }
  }
}
puts "metal route: $obstructions obstructions keep $clearance tracks free beside clock wires on M4 and above"

# Block the areas of the markers that a first round left, so that the router takes another way
# The router applies no corner rule against special wires, so the rule check after the splice finds
# such markers and a second round routes their nets again. A marker's box is the gap between two
# shapes and can be a line, so it is widened by 10 nm each side.
set blocked [env_var_or_empty METAL_BLOCKED]
if {$blocked ne ""} {
  set micron [$block getDbUnitsPerMicron]
  set handle [open $blocked]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} continue
    lassign $line name layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || ![dict exists $changed $name]} {
      error "metal route: line not understood in $blocked: $line"
    }
    odb::dbObstruction_create $block $layer [expr {round($x1 * $micron) - 10}] [expr {round($y1 * $micron) - 10}] \
      [expr {round($x2 * $micron) + 10}] [expr {round($y2 * $micron) + 10}]
    incr count
  }
  close $handle
  puts "metal route: $count marker areas of the first round blocked"
}

# Route the changed nets globally, with the flow's layers and adjustments
source $::env(FASTROUTE_TCL)
global_route -verbose
puts "metal route: global route done ([expr {[clock seconds] - $start}] s)"

# Route them in detail
set_thread_count $::env(METAL_THREADS)
set drc_report $::env(METAL_WORK)/route_drc.rpt
file delete $drc_report
set iterations [env_var_or_empty METAL_ROUTE_ITERATIONS]
if {$iterations eq ""} {
  set iterations 64
}
set route_args [list -output_drc $drc_report -droute_end_iter $iterations -verbose 1]
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route {*}$route_args
set violations [detailed_route_num_drvs]
puts "metal route: detailed route done, $violations violations ([expr {[clock seconds] - $start}] s)"
if {$violations != 0} {
  error "metal route: detailed routing left $violations violations ($drc_report)"
}

# Report antenna violations of the changed nets, which only a new route or a diode could mend
check_antennas -report_file $::env(METAL_WORK)/antennas.rpt

# Write the changed nets' wires and the block vias that they use
set handle [open $::env(METAL_WORK)/wires.tcl w]
set vias [dict create]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set tokens [metal_wire_tokens $net]
  if {[llength $tokens] == 0} {
    error "metal route: changed net $name has no wire after detailed routing"
  }
  foreach token $tokens {
    if {[lindex $token 0] eq "via"} {
      dict set vias [lindex $token 1] [metal_via_boxes [$block findVia [lindex $token 1]]]
    }
  }
  puts $handle [list dict set metal_wires $name $tokens]
}
dict for {name boxes} $vias {
  puts $handle [list dict set metal_vias $name $boxes]
}
close $handle
puts "metal route: wrote $::env(METAL_WORK)/wires.tcl ([expr {[clock seconds] - $start}] s)"
