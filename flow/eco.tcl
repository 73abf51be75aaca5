# Post-route timing ECO on a routed database
#
# Reads ECO_SOURCE/5_route.odb and its extracted parasitics (ECO_SOURCE/6_final.spef, one set of
# extraction rules, read for each corner), repairs slew and capacitance with the test controls free,
# then hold in the mode of ECO_MODE (func or shift) with a margin of ECO_HOLD_MARGIN ps, places only the new and resized cells, routes the changed nets again
# and writes RESULTS_DIR/5_route.odb. The finishing steps of the flow then extract and report the new
# variant. Each mode needs a session of its own, since both set port budgets on the same ports.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]

foreach name {ECO_SOURCE ECO_MODE ECO_HOLD_MARGIN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO: $name is not set"
  }
}
set source_db $::env(ECO_SOURCE)/5_route.odb
set source_spef $::env(ECO_SOURCE)/6_final.spef
foreach file [list $source_db $source_spef] {
  if {![file exists $file]} {
    error "ECO: $file not found"
  }
}
switch -- $::env(ECO_MODE) {
  func { set sdc_file $::env(FUNC_SDC_FILE) }
  shift { set sdc_file $::env(SHIFT_SDC_FILE) }
  default { error "ECO: unknown mode $::env(ECO_MODE)" }
}

read_db $source_db
set block [ord::get_db_block]
set ::clock_tree_built 1
source $sdc_file
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source_spef
}

proc eco_report {when} {
  puts "ECO: $when, mode $::env(ECO_MODE)"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -min -digits 1
  report_checks -path_delay min -group_path_count 10 -format end -digits 1
}
eco_report "before repair"

# Lock every placed cell, so that only new and resized cells move
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set pin_counts {}
foreach net [$block getNets] {
  dict set pin_counts [$net getName] [llength [$net getITerms]]
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental

# Repair slew and capacitance on the extracted wires, with the flow's margins
# Both modes hold scan_en and test_mode by case analysis, so the flow's design repair skipped the nets
# that they drive, while sign-off judges their slew. They are free for this step only. The margin
# covers the difference between the flow's parasitics and sign-off's: a net of 58 loads that design
# repair had left near the limit came out at 0.327 to 0.346 ns at sign-off, against 0.32 ns.
set test_controls [get_ports {scan_en test_mode}]
set held [expr {$::env(ECO_MODE) eq "shift" ? 1 : 0}]
unset_case_analysis $test_controls

# Split nets whose load pins come within 10% of the slew limit on the extracted wires
# Design repair judged such a net on its own estimate and left it. Each one is split in two by location,
# the half away from the driver behind a copy of the driver placed among its loads.
set slew_limit [expr {0.9 * 320.0}]
set_max_transition $slew_limit [current_design]
set report_file $::env(REPORTS_DIR)/5_eco_slew.rpt
sta::redirect_file_begin $report_file
report_check_types -max_slew -violators
sta::redirect_file_end
set slow_pins {}
set handle [open $report_file]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    lappend slow_pins $name
  }
}
close $handle
set slow_nets {}
foreach name [lsort -unique $slow_pins] {
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    error "ECO: pin $name of the slew report not found"
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
    dict set slow_nets [$net getName] $net
  }
}
puts "ECO: [llength $slow_pins] pins on [dict size $slow_nets] nets within 10% of the slew limit"
set split 0
dict for {name net} $slow_nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      set origin $point
    } else {
      lappend loads [list $iterm {*}$point]
    }
  }
  if {$driver eq "" || [llength $loads] < 2 || [llength [$net getBTerms]]} {
    puts "ECO: net $name left to design repair"
    continue
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]
  set far [expr {[lindex $origin [expr {$axis - 1}]] <= [lindex [lindex $sorted $half] $axis] ? $second : $first}]
  set inst [$driver getInst]
  set copy [odb::dbInst_create $block [$inst getMaster] "eco_split_$split"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block "eco_split_net_$split"]
  [$copy findITerm [[$driver getMTerm] getName]] connect $copy_net
  set fxs [lmap load $far {lindex $load 1}]
  set fys [lmap load $far {lindex $load 2}]
  foreach load $far {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr {int(([tcl::mathfunc::min {*}$fxs] + [tcl::mathfunc::max {*}$fxs]) / 2)}] \
    [expr {int(([tcl::mathfunc::min {*}$fys] + [tcl::mathfunc::max {*}$fys]) / 2)}]
  $copy setPlacementStatus PLACED
  puts "ECO: net $name ([llength $loads] loads) split, [llength $far] behind [$copy getName]"
  incr split
}
global_connect

repair_design_helper
set_case_analysis $held $test_controls

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Place the new and resized cells a site away from their neighbours
# A first ECO on the final layout stopped in detailed routing (DRT-1231) at a pin without an access
# point beside a new cell.
set placed_new {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend placed_new $name
  }
}
set_placement_padding -global -left 0 -right 0
if {[llength $placed_new]} {
  set_placement_padding -instances [get_cells $placed_new] -left 1 -right 1
}
detailed_placement
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# Nets whose pins were added, removed, resized or moved lose their wires and are routed again, and so
# do the nets of every cell within 1 um of a new or resized cell, whose pin access may have changed
set changed {}
set touched_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  lappend touched_boxes [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $pin_counts $name] || [dict get $pin_counts $name] != [llength [$net getITerms]]} {
    if {![$net isSpecial]} { dict set changed $name $net }
  }
}
# Reroute the nets of cells within ECO_REROUTE_MICRONS (1 um unless set) of a new or resized cell
set reach 1.0
if {[info exists ::env(ECO_REROUTE_MICRONS)] && $::env(ECO_REROUTE_MICRONS) ne ""} {
  set reach $::env(ECO_REROUTE_MICRONS)
}
set halo [ord::microns_to_dbu $reach]
set neighbours 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  foreach touched $touched_boxes {
    if {[$box xMax] + $halo < [$touched xMin] || [$box xMin] - $halo > [$touched xMax] ||
        [$box yMax] + $halo < [$touched yMin] || [$box yMin] - $halo > [$touched yMax]} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
        dict set changed [$net getName] $net
      }
    }
    break
  }
}
puts "ECO: [llength $touched_boxes] new or resized cells, $neighbours cells beside them, [dict size $changed] nets to route again"
proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}
destroy_wires $changed
global_route -end_incremental
set_thread_count $::env(NUM_CORES)

# A pin without an access point (DRT-1231) stops the router; the nets of every cell within 3 um of a new
# or resized cell then lose their wires too, once
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} {
  if {![string match *DRT-1231* $message]} {
    error "ECO: detailed routing stopped: $message"
  }
  set wider {}
  set halo [ord::microns_to_dbu 3.0]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach touched $touched_boxes {
      if {[$box xMax] + $halo < [$touched xMin] || [$box xMin] - $halo > [$touched xMax] ||
          [$box yMax] + $halo < [$touched yMin] || [$box yMin] - $halo > [$touched yMax]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
          dict set wider [$net getName] $net
        }
      }
      break
    }
  }
  puts "ECO: detailed routing stopped ($message); [dict size $wider] nets within 3 um lose their wires"
  global_route -start_incremental
  destroy_wires $wider
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
global_connect
filler_placement $::env(FILL_CELLS)
check_placement -verbose
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: wrote $::env(RESULTS_DIR)/5_route.odb; the finishing steps extract and report it"
