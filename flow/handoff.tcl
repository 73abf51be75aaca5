# Jayapura-EQ hand-off views

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff: $name is not set"
  }
  return $::env($name)
}

proc say {text} {
  puts "handoff: $text"
}

set step [need HANDOFF_STEP]
set database [need HANDOFF_DB]
set out [need HANDOFF_OUT]
set work [need HANDOFF_WORK]
if {![file exists $database]} {
  error "handoff: $database not found"
}
file mkdir $out $work

# Read one corner's libraries, or several into corners of their own
# The clock gates' clock-to-output condition is dropped in a run-time copy of each sequential library,
# as sign-off does. OpenSTA passes no edge through a gate whose enable is held at 1.
proc read_corner_libraries {corners} {
  set tags {slow SS typ TT fast FF}
  set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $::work/lib
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    if {![dict exists $tags $corner]} {
      error "handoff: unknown corner $corner"
    }
    set tag [dict get $tags $corner]
    set files {}
    foreach vt {LVT RVT SLVT} {
      foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
        lappend files $libdir/asap7sc7p5t_$name
      }
      set sequential asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
      set handle [open $libdir/$sequential]
      set text [read $handle]
      close $handle
      # Write under a name of this session first, since parallel sessions write the same copy
      set partial $::work/lib/$sequential.[pid]
      set handle [open $partial w]
      puts -nonewline $handle [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $handle
      file rename -force $partial $::work/lib/$sequential
      lappend files $::work/lib/$sequential
    }

    # Memories have typical views only, so every corner reads those
    foreach memory {fakeram7_256x32 fakeram_256x128} {
      lappend files $libdir/$memory.lib
    }
    foreach file $files {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $file
      } else {
        read_liberty $file
      }
    }
  }
}

# Read the routed design and its parasitics
proc read_design {} {
  set parasitics [need HANDOFF_SPEF]
  read_db $::database
  read_spef $parasitics
}

# Give a generated file its title line
proc prepend {file text} {
  set handle [open $file]
  set body [read $handle]
  close $handle
  set handle [open $file w]
  puts -nonewline $handle $text$body
  close $handle
}

suppress_message STA 1212
set variant [need HANDOFF_VARIANT]
set origin "make handoff (flow/handoff.tcl) from layout variant $variant"

switch $step {
  model {
    set corner [need HANDOFF_CORNER]
    read_corner_libraries $corner
    read_design

    # Read constraints without a driving cell on the ports
    # A driving cell would be counted into every arc of the model, the clock's included.
    read_sdc [file join [file dirname [info script]] handoff.sdc]

    say "timing model at corner $corner"
    set model $out/jayapura_eq_$corner.lib
    write_timing_model -library_name jayapura_eq_$corner -cell_name jayapura_eq $model

    # Declare the supplies as supply pins, and give the cell its outline area
    # The timer writes the supply ports as plain inputs and the area as the sum of the cells.
    set handle [open $model]
    set text [read $handle]
    close $handle
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
      error "handoff: the model has no nominal voltage"
    }
    set die [[ord::get_db_block] getDieArea]
    set area [format %.3f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
    regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
    regsub {area : [0-9.]+ } $text "area : $area;" text
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set pattern "pin\\(\"$supply\"\\) \{\n\[^\}\]*\}"
      set replacement "pg_pin(\"$supply\") \{\n      pg_type : $type;\n      voltage_name : $supply;\n    \}"
      if {![regsub $pattern $text $replacement text]} {
        error "handoff: supply pin $supply not found in the model"
      }
    }
    set handle [open $model w]
    puts -nonewline $handle $text
    close $handle
    prepend $model "/* Timing model of jayapura_eq, corner $corner, written by $origin */\n"
    say "corner $corner done"
  }

  layout {
    read_db $database
    set block [ord::get_db_block]

    # Write the netlists, with and without the physical-only cells
    say "netlists"
    write_verilog $out/jayapura_eq.v
    set physical {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
        lappend physical [$master getName]
      }
    }
    write_verilog -remove_cells [lsort -unique $physical] $out/jayapura_eq_nofill.v

    # Add the M8 straps to the supply pins
    # Only the M9 straps are pins in the database, and integration connects on both layers.
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      set bterm [$block findBTerm $name]
      set pin [odb::dbBPin_create $bterm]
      set straps 0
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
            odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr straps
          }
        }
      }
      $pin setPlacementStatus FIRM
      say "$name: $straps M8 straps added to its pins"
      if {!$straps} {
        error "handoff: $name has no M8 strap"
      }
    }

    say "LEF abstract"
    write_abstract_lef -bloat_occupied_layers $out/jayapura_eq.lef
    prepend $out/jayapura_eq.lef "# Abstract of jayapura_eq, written by $origin\n"
  }

  sdc {
    # Resolve the mean-arrival reference registers at one corner
    # Each corner gets its own file, since the register nearest the mean arrival differs by corner.
    set mode [need HANDOFF_MODE]
    set corner [need HANDOFF_CORNER]
    read_corner_libraries $corner
    read_design
    set ::clock_tree_built 1
    source constraints/$mode.sdc
    write_sdc -no_timestamp $out/jayapura_eq_${mode}_$corner.sdc
    say "constraints of mode $mode at the $corner corner written"
  }

  ports {
    # Time the port paths flat, either under a mode's constraints or under the model's own
    set corner [need HANDOFF_CORNER]
    set constraints [need HANDOFF_PORT_SDC]
    set figures [need HANDOFF_PORT_OUT]
    read_corner_libraries $corner
    read_design
    set ::clock_tree_built 1
    source $constraints

    # Count input and output delays from the ideal clock edge at the port
    # This is how the model states its arcs, without driver, derate or uncertainty. The load is the
    # one that the functional constraints set, at which the model's tables are read.
    # Outputs get a delay on both clocks, since a scan chain can end in either domain.
    if {[info exists ::env(HANDOFF_PORT_NOMINAL)] && $::env(HANDOFF_PORT_NOMINAL)} {
      set_input_delay 0 -clock clk [get_ports {in_* rst_n scan_in*}]
      set_input_delay 0 -clock ring_clk [get_ports {ring_in_* ring_rst_n}]
      foreach clock {clk ring_clk} {
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
      }
      set_load [need HANDOFF_PORT_LOAD] [all_outputs]
    }

    # Read the parasitics again, since a load set after an arrival query is otherwise timed wrongly
    read_spef [need HANDOFF_SPEF]
    sta::worst_slack_cmd max

    # Write one line per port, clock and check, with its slack
    # Setup and hold are the latest and earliest port arrival that the check allows, counted from
    # the capturing clock's edge at its port; an output's delay counts from the launching edge.
    # Paths between clocks are left out, so every path runs from a rising edge at time zero to the
    # next edge of the same clock.
    set handle [open $figures w]
    puts $handle "# port\tcheck\tclock\tps\tslack\tendpoint"
    foreach port [lsort -dictionary [lmap object [all_inputs] {get_full_name $object}]] {
      set pin [get_ports $port]
      if {[sta::is_clock_src [sta::get_port_pin_error port $pin]]} {
        continue
      }
      foreach {side check} {max setup min hold} {
        set ends [find_timing_paths -from $pin -path_delay $side -group_path_count 10 -endpoint_path_count 1]
        if {![llength $ends]} {
          puts $handle "$port\t$check\t-\tunconstrained\t-\t-"
          continue
        }
        foreach end $ends {
          set endpoint [get_full_name [$end pin]]
          if {[$end is_path_delay]} {
            puts $handle "$port\t$check\t-\texception\t[format %.3f [sta::time_sta_ui [$end slack]]]\t$endpoint"
            continue
          }
          set clock [$end target_clk]
          if {[get_name [get_property $end startpoint_clock]] ne [get_name $clock]} {
            continue
          }
          set edge [[$end target_clk_edge] time]
          set arrival [[[$end path] start_path] arrival]
          if {$check eq "setup"} {
            set value [expr {$edge + [$clock period] - ($arrival + [$end slack])}]
          } else {
            set value [expr {$arrival - [$end slack] - $edge}]
          }
          puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $port $check [get_name $clock] [sta::time_sta_ui $value] \
            [sta::time_sta_ui [$end slack]] $endpoint]
        }
      }
    }
    foreach port [lsort -dictionary [lmap object [all_outputs] {get_full_name $object}]] {
      set pin [get_ports $port]
      foreach {side check} {max output_max min output_min} {
        set ends [find_timing_paths -to $pin -path_delay $side -group_path_count 10 -endpoint_path_count 4]
        if {![llength $ends]} {
          puts $handle "$port\t$check\t-\tunconstrained\t-\t-"
          continue
        }
        foreach end $ends {
          set start [get_full_name [[[$end path] start_path] pin]]
          if {[$end is_path_delay]} {
            puts $handle "$port\t$check\t-\texception\t[format %.3f [sta::time_sta_ui [$end slack]]]\t$start"
            continue
          }
          set clock [get_property $end startpoint_clock]
          if {[get_name $clock] ne [get_name [$end target_clk]]} {
            continue
          }
          set value [expr {[$end data_arrival_time] - [[$end target_clk_edge] time]}]
          puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%s" $port $check [get_name $clock] [sta::time_sta_ui $value] \
            [sta::time_sta_ui [$end slack]] $start]
        }
      }
    }
    close $handle
    say "port timing at corner $corner written to [file tail $figures]"
  }

  default {
    error "handoff: unknown step $step"
  }
}
