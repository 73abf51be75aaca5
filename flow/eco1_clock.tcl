# ECO E1: insertion delay of the routed ECO layout brought back to the released layout's
#
# The ECO's routes run beside the kept clock wires and add coupling to them: on the second ECO layout
# the latest register of the core clock came to 350.0 ps at the slow corner, against 347.6 ps on the
# released layout and a limit of 350 ps (runs/eco1). This step reads the routed layout with its own
# extraction at the slow corner in the functional mode, and while the latest register clock pin of clk
# arrives after ECO_CLOCK_TARGET, it swaps one LVT or RVT buffer on that pin's clock path to the SLVT
# cell of the same size: the buffer one level above the pin's leaf buffer, or the next one up where that
# one is already SLVT. A buffer that drives one leaf would pull in a dozen registers and leave their
# neighbours late; one level up pulls in a whole branch. The SLVT cells have the same outline and pin
# shapes as the LVT and RVT ones (checked below), so no wire changes. Memory clock pins are left out:
# with their internal delay the latest came to 331.2 ps on the second ECO layout (its clock report).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
foreach name {ECO_CLOCK_IN ECO_CLOCK_SPEF ECO_CLOCK_OUT ECO_CLOCK_TARGET ECO_CLOCK_MAX_SWAPS ECO_CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "ECO clock: $name is not set"
  }
}
# The slow corner alone, so that every arrival is the slow corner's
set ::env(CORNERS) slow
source [file join [file dirname [info script]] read_libraries.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_IN)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/$::env(ECO_CLOCK_SPEF)
if {![file exists $spef]} {
  error "ECO clock: $spef not found"
}
read_spef $spef
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
set target $::env(ECO_CLOCK_TARGET)

set report [open $::env(ECO_CLOCK_REPORT) w]
proc say {text} {
  puts "ECO clock: $text"
  puts $::report $text
}

# Latest rising arrival of clk at a register clock pin, with its pin
proc latest_register {} {
  sta::worst_slack_cmd max
  set latest ""
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} {
        continue
      }
      set time [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $time > [lindex $latest 0]} {
        set latest [list $time $iterm]
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "ECO clock: clk reaches no register"
  }
  return $latest
}

proc slacks {} {
  return "worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold\
    [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (functional mode, slow corner)"
}

# The buffers on a clock pin's path, from its leaf buffer up to the first cell that is not a buffer
proc clock_buffers {iterm} {
  set buffers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
      break
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  return $buffers
}

proc box_of {mterm} {
  set box [$mterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The same cell at SLVT, with the same outline and pins
proc slvt_master {master} {
  if {![regsub {_(L|R)$} [$master getName] _SL name]} {
    return ""
  }
  set swapped [[ord::get_db] findMaster $name]
  if {$swapped eq "NULL"} {
    error "ECO clock: no cell $name"
  }
  if {[$swapped getWidth] != [$master getWidth] || [$swapped getHeight] != [$master getHeight]} {
    error "ECO clock: $name has another outline than [$master getName]"
  }
  foreach mterm [$master getMTerms] {
    set other [$swapped findMTerm [$mterm getName]]
    if {$other eq "NULL" || [box_of $other] ne [box_of $mterm]} {
      error "ECO clock: pin [$mterm getName] of $name differs from [$master getName]'s"
    }
  }
  return $swapped
}

say "Clock step of the ECO layout [file tail $::env(ECO_CLOCK_IN)], parasitics [file tail $spef]"
say "Target: the latest register clock pin of clk at most $target ps (slow corner, functional mode)"
say "Before: [slacks]"
set swaps 0
while 1 {
  lassign [latest_register] time iterm
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  say "latest register clock pin: [format %.1f $time] ps at $pin"
  if {$time <= $target} {
    break
  }
  if {$swaps >= $::env(ECO_CLOCK_MAX_SWAPS)} {
    say "FAIL: $swaps swaps made and the latest register still arrives after $target ps"
    close $report
    error "ECO clock: target not met in $swaps swaps"
  }
  # One level above the leaf buffer first, then further up
  set buffers [clock_buffers $iterm]
  set chosen ""
  foreach inst [concat [lrange $buffers 1 end] [lrange $buffers 0 0]] {
    set swapped [slvt_master [$inst getMaster]]
    if {$swapped ne ""} {
      set chosen $inst
      break
    }
  }
  if {$chosen eq ""} {
    say "FAIL: every buffer on the clock path of $pin is SLVT already"
    close $report
    error "ECO clock: no buffer left to swap"
  }
  say "swap [$chosen getName]: [[$chosen getMaster] getName] to [$swapped getName]"
  $chosen swapMaster $swapped
  incr swaps
}
say "After: [slacks]"
say "$swaps clock buffers swapped"
close $report
write_db $::env(RESULTS_DIR)/$::env(ECO_CLOCK_OUT)
