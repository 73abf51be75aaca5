# Clock tree report

proc fail {message} {
  puts "clock-report: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [env_or CLOCK_DB ""]
set sdc_file [env_or CLOCK_SDC ""]
set mode [env_or CLOCK_MODE func]
set corner [env_or CLOCK_CORNER slow]
set spef_file [env_or CLOCK_SPEF ""]
set out_file [env_or CLOCK_OUT ""]
set delay_file [env_or MEMORY_CLOCK_DELAY_FILE ""]
set hold_to_limits [env_or CLOCK_LIMITS 0]

# Limits of the specification, slow corner
set skew_limit 80.0
set insertion_limit 350.0
set core_clock clk

foreach {name value} [list CLOCK_DB $db_file CLOCK_SDC $sdc_file CLOCK_OUT $out_file MEMORY_CLOCK_DELAY_FILE $delay_file] {
  if {$value eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $db_file $sdc_file $delay_file] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# Memory internal clock delay estimates by memory and corner
source $delay_file
if {![info exists ::memory_clock_delay]} {
  fail "$delay_file sets no memory_clock_delay"
}
proc macro_delay {master} {
  if {![dict exists $::memory_clock_delay $master $::corner]} {
    fail "no internal clock delay estimate for $master at corner $::corner"
  }
  set delay [dict get $::memory_clock_delay $master $::corner]
  if {![string is double -strict $delay]} {
    fail "internal clock delay of $master at $::corner is not a number"
  }
  return $delay
}
set report [open $out_file w]

proc say {text} {
  puts $text
  puts $::report $text
}

# Read the corner's libraries
set corner_tags {slow SS fast FF typ TT}
if {![dict exists $corner_tags $corner]} {
  fail "unknown corner $corner"
}
set tag [dict get $corner_tags $corner]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
puts "clock-report: reading $corner libraries"
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    set file $libdir/asap7sc7p5t_$name
    # Drop the clock gates' condition in a copy, as the flow does, or no edge passes a gate whose test
    # enable is held at 1 and the shift mode shows no gated register
    if {[string match SEQ* $name]} {
      set handle [open $file]
      set text [read $handle]
      close $handle
      set copy [file rootname $out_file]_[file tail $file]
      set handle [open $copy w]
      puts -nonewline $handle [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
      close $handle
      set file $copy
    }
    read_liberty $file
  }
}

# Memories have typical views only, so every corner reads those
foreach memory {fakeram7_256x32 fakeram_256x128} {
  read_liberty $libdir/$memory.lib
}

puts "clock-report: reading $db_file"
read_db $db_file
set block [ord::get_db_block]

# Read or extract parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef_file ne ""} {
  if {![file exists $spef_file]} {
    fail "$spef_file not found"
  }
  puts "clock-report: reading $spef_file"
  read_spef $spef_file
  set parasitics "SPEF [file tail $spef_file]"
} elseif {$routed} {
  puts "clock-report: extracting parasitics"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

  # The timer sees extracted parasitics only through a SPEF
  set extracted [file rootname $out_file].spef
  write_spef $extracted
  read_spef $extracted
  set parasitics "extracted from the routing"
} else {
  puts "clock-report: estimating parasitics from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

  # Estimate clock wires on M5, as the flow does, where the global router puts the tree
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}

# Read the mode's constraints once the tree is built
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::clock_tree_built 1
puts "clock-report: reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

say "Clock report of [file tail $db_file], mode $mode, corner $corner, parasitics $parasitics"
say ""

# Late arrival in ps of each clock's rising source edge at a pin
proc rise_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
      continue
    }
    if {$mark ne "^"} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Find the clock gate upstream of a net, through buffers and inverters
proc gate_of {net} {
  global gate_cache
  set name [$net getName]
  if {[info exists gate_cache($name)]} {
    return $gate_cache($name)
  }
  set gate "ungated"
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match "ICG*" $master]} {
      set gate [$inst getName]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set gate [gate_of [$input getNet]]
        }
      }
    } else {
      set gate "$master [$inst getName]"
    }
  }
  set gate_cache($name) $gate
  return $gate
}

# Collect the sinks
puts "clock-report: collecting clock sinks"
set macro_rows {}
set clocked {}
set groups {}
set sinks_by_clock {}
foreach pin [sta::all_registers -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set is_macro [[$inst getMaster] isBlock]
  set arrivals [rise_arrivals $pin]
  if {![dict size $arrivals]} {
    say "note: no clock arrives at $name"
    continue
  }
  dict for {clock time} $arrivals {
    if {$is_macro} {
      lappend macro_rows [list $name [[$inst getMaster] getName] $clock $time]
      dict set clocked [$inst getName] 1
      dict lappend sinks_by_clock $clock [expr {$time + [macro_delay [[$inst getMaster] getName]]}]
    } else {
      set gate [gate_of [$iterm getNet]]
      dict lappend groups [list $clock $gate] $time
      dict lappend sinks_by_clock $clock $time
    }
  }
}
if {![dict size $sinks_by_clock]} {
  fail "no clock reaches any sink"
}

# Check that every memory is clocked
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $clocked [$inst getName]]} {
    fail "no clock reaches memory [$inst getName]"
  }
}

# Report memory clock pins
say "Memory clock pins (insertion delay in ps; the internal delay is an estimate of the latches' clock after the pin)"
say [format "  %-48s %-16s %-9s %8s %8s %8s" pin memory clock arrival internal total]
foreach row [lsort -index 0 $macro_rows] {
  lassign $row name master clock time
  set delay [macro_delay $master]
  say [format "  %-48s %-16s %-9s %8.1f %8.1f %8.1f" $name $master $clock $time $delay [expr {$time + $delay}]]
}
if {![llength $macro_rows]} {
  say "  none"
}
say ""

# Report sink groups
say "Register groups by clock and clock gate (insertion delay in ps)"
say [format "  %-10s %-40s %9s %9s %9s %9s" clock gate registers min max spread]
foreach key [lsort [dict keys $groups]] {
  set times [dict get $groups $key]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  say [format "  %-10s %-40s %9d %9.1f %9.1f %9.1f" [lindex $key 0] [lindex $key 1] [llength $times] $low $high [expr {$high - $low}]]
}
say ""

# Report each clock's insertion and skew, memories included
set failures 0
say "Clock insertion and skew over every sink, memories included (late arrivals, ps)"
say "These figures are estimates, since the memories have typical timing views only."
say [format "  %-10s %9s %11s %11s %9s" clock sinks "min insert" "max insert" skew]
dict for {clock times} $sinks_by_clock {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set skew [expr {$high - $low}]
  say [format "  %-10s %9d %11.1f %11.1f %9.1f" $clock [llength $times] $low $high $skew]
  if {$hold_to_limits} {
    if {$high > $insertion_limit} {
      say "  FAIL: $clock insertion delay [format %.1f $high] ps is over the limit of $insertion_limit ps"
      incr failures
    }
    if {$clock eq $core_clock && $skew > $skew_limit} {
      say "  FAIL: $clock skew [format %.1f $skew] ps is over the limit of $skew_limit ps"
      incr failures
    }
  }
}
if {$hold_to_limits} {
  if {![dict exists $sinks_by_clock $core_clock]} {
    fail "core clock $core_clock reaches no sink"
  }
  say "  limits: $core_clock skew at most $skew_limit ps, insertion delay at most $insertion_limit ps (slow corner)"
}
say ""

# Read the constraints' clock-path slew limits back from the timer
set written [file join [file dirname $out_file] "[file rootname [file tail $out_file]].written.sdc"]
write_sdc -no_timestamp $written
set slew_limits {}
set sdc_handle [open $written]
while {[gets $sdc_handle line] >= 0} {
  if {[regexp {^set_max_transition\s+(.*)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> options clocks]
      && [string match "*-clock_path*" $options]} {
    regexp {([0-9.eE+-]+)\s*$} $options -> value
    foreach clock $clocks {
      if {![dict exists $slew_limits $clock] || $value < [dict get $slew_limits $clock]} {
        dict set slew_limits $clock $value
      }
    }
  }
}
close $sdc_handle

# Read the slew at every pin of the clock tree
puts "clock-report: reading clock-tree slews"
set checked 0
set worst 0.0
set worst_pin ""
set over {}
set clock_objects {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_objects $source
  }
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend clock_objects $pin
  }
}
foreach object $clock_objects {
  incr checked
  set slew [expr {max([get_property $object slew_max_rise], [get_property $object slew_max_fall])}]
  set name [get_full_name $object]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  set limit ""
  foreach clock [get_property $object clocks] {
    set clock_name [get_name $clock]
    if {[dict exists $slew_limits $clock_name]} {
      set value [dict get $slew_limits $clock_name]
      if {$limit eq "" || $value < $limit} {
        set limit $value
      }
    }
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [list $name $slew $limit]
  }
}
if {$checked == 0} {
  fail "no clock-tree pin found"
}
say "Clock-tree slew at corner $corner"
say [format "  %d pins, worst %.1f ps at %s" $checked $worst $worst_pin]
if {[dict size $slew_limits]} {
  dict for {clock value} $slew_limits {
    say "  limit on the clock paths of $clock: $value ps (constraints)"
  }
  foreach row [lsort -real -decreasing -index 1 $over] {
    say [format "  FAIL: slew %.1f ps at %s, limit %s ps" [lindex $row 1] [lindex $row 0] [lindex $row 2]]
  }
  if {[llength $over]} {
    incr failures
  }
} else {
  say "  the constraints set no clock-path slew limit"
}
say ""

if {$failures} {
  say "clock-report: FAIL ($mode, $corner)"
  close $report
  exit 1
}
say "clock-report: PASS ($mode, $corner)"
close $report
