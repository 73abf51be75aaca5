# ECO E1, round two: repair of the routed ECO layout on its extracted parasitics
#
# Round one places and repairs the new logic on placement estimates, which read the first layout's
# clear decode 70 ps better than sign-off did. This round reads the routed layout's extraction, times it in
# both modes at every corner of the flow, and repairs slew, setup and hold on the ECO's own cells and
# nets only: every net that no ECO cell reaches is held, and so is every released cell that has no
# pin on a free net. Nets that the repair changes are timed on placement estimates, so setup is
# repaired with ECO_SETUP_MARGIN. The changed nets lose their wires for the next detailed route.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source [file join [file dirname [info script]] read_libraries.tcl]

foreach name {ECO_START ECO_REPAIR_IN ECO_REPAIR_OUT ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN
              ECO_REROUTE_MICRONS ECO_REROUTE_FANOUT ECO_REPAIR_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO repair: $name is not set"
  }
}
set eco_clock [clock seconds]

# Released cells, by name, with their cell and location
set release_db [odb::dbDatabase_create]
odb::read_db $release_db $::env(ECO_START)/6_final.odb
set released {}
foreach inst [[[$release_db getChip] getBlock] getInsts] {
  dict set released [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
odb::dbDatabase_destroy $release_db
puts "ECO repair: [dict size $released] released cells"

read_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_IN)
set block [ord::get_db_block]

# A cell of the ECO: new, or of another cell than released
proc eco_cell {inst} {
  set name [$inst getName]
  return [expr {![dict exists $::released $name] || [lindex [dict get $::released $name] 0] ne [[$inst getMaster] getName]}]
}

# A net that reaches a scan-enable pin
proc scan_enable_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      return 1
    }
  }
  return 0
}

# Read the parasitics that flow/eco1_extract.tcl extracted from the same database
set spef $::env(RESULTS_DIR)/$::env(ECO_REPAIR_SPEF)
if {![file exists $spef]} {
  error "ECO repair: $spef not found"
}
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
# Placement estimates first, then the extracted parasitics over them: the repair estimates every net
# that it changes or creates from its placement, and times the others on their extraction.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

# Report both modes: setup and hold in the functional mode, hold with the scan enable at 1
proc worst_slack {corner side} {
  set worst ""
  foreach path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [format %.1f $worst]
}
proc eco_report {when} {
  puts "ECO repair: $when ([expr {[clock seconds] - $::eco_clock}] s)"
  foreach corner $::env(CORNERS) {
    puts "ECO repair:   $corner, functional mode: setup [worst_slack $corner max] ps, hold [worst_slack $corner min] ps"
  }
  set_case_analysis 1 [get_ports scan_en]
  foreach corner $::env(CORNERS) {
    puts "ECO repair:   $corner, shift mode: hold [worst_slack $corner min] ps"
  }
  set_case_analysis 0 [get_ports scan_en]
}

# Worst paths through the ECO's flip-flops, for the record
proc eco_paths {when} {
  set registers [get_cells -quiet {core_regs.events*}]
  puts "ECO repair: paths into and out of the new flip-flops, $when"
  report_checks -path_delay max -through [get_pins -of_objects $registers -filter "direction == input"] \
    -group_path_count 3 -format end
  report_checks -path_delay min -through [get_pins -of_objects $registers -filter "direction == input"] \
    -group_path_count 3 -format end
  report_checks -path_delay max -to [get_pins -of_objects $registers -filter "direction == input"] -digits 1
}
set_case_analysis 0 [get_ports scan_en]
eco_report "routed round one, extracted"
eco_paths "before repair"

# Take out the fill, which is placed again after routing
remove_fillers

# Hold every net that no ECO cell reaches, and every released cell without a pin on a free net
# A released cell on a free net is not held, since the repair cannot buffer a net with a held load
# (RSZ-3006); one that it resizes counts as an ECO cell from then on, and is reported.
# Scan-enable nets stay held too: they are constant in both modes and span many released flip-flops.
set free_nets {}
foreach inst [$block getInsts] {
  if {![eco_cell $inst]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![scan_enable_net $net]} {
      dict set free_nets [$net getName] 1
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set held_insts {}
foreach inst [$block getInsts] {
  if {[eco_cell $inst] || [$inst isDoNotTouch]} continue
  set touching 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $free_nets [$net getName]]} {
      set touching 1
      break
    }
  }
  if {!$touching} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
  }
}
puts "ECO repair: [dict size $free_nets] nets free for repair, [llength $held_nets] nets and [llength $held_insts] released cells held"

# Record every ECO cell, its cell and location, before the repair
set before {}
foreach inst [$block getInsts] {
  if {[eco_cell $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}

# Repair inside an incremental global route, so that the nets of new buffers get guides
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}

# Released cells that the repair resized
set released_resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $released $name] && [lindex [dict get $released $name] 0] ne [[$inst getMaster] getName]} {
    lappend released_resized "$name [lindex [dict get $released $name] 0] -> [[$inst getMaster] getName]"
  }
}
puts "ECO repair: [llength $released_resized] released cells resized"
foreach line $released_resized {
  puts "ECO repair:   $line"
}

# Legalize the new and resized cells, the released ones locked
# A released cell that the repair gave another threshold voltage keeps its width and stays locked
# too, so that it does not move; one of another width would have to move, and is reported.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  set master [[ord::get_db] findMaster [lindex [dict get $released $name] 0]]
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    puts "ECO repair: released cell $name changed width and may move"
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# Only new cells get a site of padding: a locked released cell with padding fails the placement check.
set eco_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $released [$inst getName]]} {
    lappend eco_cells {*}[get_cells [$inst getName]]
  }
}
set_placement_padding -global -left 0 -right 0
set_placement_padding -instances $eco_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the nets of every cell that the repair added, resized or moved, the nets whose pins
# changed, and the nets of released cells within ECO_REROUTE_MICRONS of a changed cell
# A neighbour's clock net, scan-enable net or net of more than ECO_REROUTE_FANOUT pins keeps its wire:
# rerouting such a net reaches pins far from the change, where round one's routes of changed nets
# stopped on DRT-1231.
set changed {}
set touched_boxes {}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {![eco_cell $inst]} continue
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name]} {
    if {$now eq [dict get $before $name]} continue
    if {[lindex $now 0] ne [lindex [dict get $before $name] 0]} {
      incr resized
    } else {
      incr moved
    }
  } else {
    incr added
  }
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
  if {[$net isSpecial]} continue
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    dict set changed $name $net
  }
}
set halo [ord::microns_to_dbu $::env(ECO_REROUTE_MICRONS)]
set neighbours 0
foreach inst [$block getInsts] {
  if {[eco_cell $inst] || [[$inst getMaster] isBlock] || [[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set box [$inst getBBox]
  foreach touched $touched_boxes {
    if {[$box xMax] + $halo < [$touched xMin] || [$box xMin] - $halo > [$touched xMax] ||
        [$box yMax] + $halo < [$touched yMin] || [$box yMin] - $halo > [$touched yMax]} continue
    incr neighbours
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK" && ![scan_enable_net $net] &&
          [llength [$net getITerms]] <= $::env(ECO_REROUTE_FANOUT)} {
        dict set changed [$net getName] $net
      }
    }
    break
  }
}
puts "ECO repair: $added cells added, $resized resized, $moved moved by the repair; $neighbours released cells within $::env(ECO_REROUTE_MICRONS) um; [dict size $changed] nets to route again"
set handle [open $::env(REPORTS_DIR)/5_6_eco_rerouted.txt w]
dict for {name net} $changed {
  puts $handle $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
close $handle
global_route -end_incremental

# Timing after the repair: unchanged nets on their extracted parasitics, changed ones on estimates
eco_report "after repair, changed nets on placement estimates"
eco_paths "after repair"

write_db $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUT)
puts "ECO repair: wrote $::env(RESULTS_DIR)/$::env(ECO_REPAIR_OUT) ([expr {[clock seconds] - $eco_clock}] s)"
