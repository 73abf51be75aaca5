# Layout figures

proc fail {message} {
  puts "layout-figures: FAIL: $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set db_file [env_or FIGURES_DB ""]
set hold_pattern [env_or HOLD_BUFFER_PATTERN {^hold[0-9]+$}]
set chain_count [env_or SCAN_CHAINS 16]
set utilization_low [env_or UTILIZATION_LOW 0]
set utilization_high [env_or UTILIZATION_HIGH 100]

# Limits of the specification
set slvt_limit 25.0
set hold_limit 10.0
set balance_limit 10.0

if {$db_file eq ""} {
  fail "FIGURES_DB is not set"
}
if {![file exists $db_file]} {
  fail "$db_file not found"
}
puts "layout-figures: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$db_file holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc area_um2 {master} {
  expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}

# Sort instances into logic cells, physical-only cells and macros
puts "layout-figures: counting cells"
set cells 0
set cell_area 0.0
set physical_area 0.0
set slvt_cells 0
set macros 0
set macro_area 0.0
set hold_buffers 0
set spare_cells 0
set spare_area 0.0
set hold_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [area_um2 $master]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {![$master isCore]} {
    fail "[$inst getName] ([$master getName]) is neither a standard cell nor a macro"
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    set physical_area [expr {$physical_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
    set spare_area [expr {$spare_area + $area}]
  }
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt_cells
  }
  if {[regexp $hold_pattern [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
if {$cells == 0} {
  fail "no standard cells in $db_file"
}
if {$unplaced} {
  fail "$unplaced instances are not placed"
}

set failures 0
proc figure {name value unit limit_text pass} {
  if {$pass} {
    set verdict pass
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "layout-figures: %-24s %10s %-4s limit %-14s %s" $name $value $unit $limit_text $verdict]
}

puts [format "layout-figures: %d standard cells (%.2f um2), %d macros (%.2f um2), tap cells %.2f um2" $cells $cell_area $macros $macro_area $physical_area]

# SLVT share of cells
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure "SLVT cells" [format %.2f $slvt_share] % "<= $slvt_limit %" [expr {$slvt_share <= $slvt_limit}]

# Hold-buffer area as a share of standard-cell area
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts "layout-figures: $hold_buffers hold buffers (names matching $hold_pattern), [format %.2f $hold_area] um2"
figure "hold-buffer area" [format %.2f $hold_share] % "< $hold_limit %" [expr {$hold_share < $hold_limit}]

# Utilization of the core by cells and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
if {$core_area <= 0} {
  fail "core area is zero"
}
set utilization [expr {100.0 * ($cell_area + $physical_area + $macro_area) / $core_area}]
puts "layout-figures: core [format %.2f [expr {[$core dx] / double($dbu)}]] x [format %.2f [expr {[$core dy] / double($dbu)}]] um"
puts [format "layout-figures: %d spare cells, %.2f um2, %.2f%% of standard-cell area" $spare_cells $spare_area \
  [expr {100.0 * $spare_area / $cell_area}]]
puts [format "layout-figures: utilization with spare cells %.2f%%" $utilization]

# Hold the design's own cells to the starting utilization, since the spare cells came later on the same outline
set utilization [expr {100.0 * ($cell_area - $spare_area + $physical_area + $macro_area) / $core_area}]
figure "utilization" [format %.2f $utilization] % "$utilization_low to $utilization_high %" [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}]

# Follow a scan net through buffers, inverters and lockup latches
proc scan_successors {net} {
  set found {}
  set stack [list [list $net 0 0]]
  set seen {}
  while {[llength $stack]} {
    lassign [lindex $stack end] current inversions lockups
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend found [list out $index $inversions $lockups]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions $lockups]
        continue
      }
      if {[regexp {^(DLL|DHL)} $master] && $pin eq "D"} {
        set output [$inst findITerm Q]
        set step_lockups 1
        set step_inversions 0
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst findITerm Y]
        set step_lockups 0
        set step_inversions 0
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        set step_lockups 0
        set step_inversions 1
      } else {
        continue
      }
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend stack [list [$output getNet] [expr {$inversions + $step_inversions}] [expr {$lockups + $step_lockups}]]
      }
    }
  }
  return $found
}

# Trace every chain from its scan input
puts "layout-figures: tracing $chain_count scan chains"
set lengths {}
set on_chain {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "scan_in\[$index\] not found or not connected"
  }
  set net [$bterm getNet]
  set length 0
  set lockups 0
  while {1} {
    set found [scan_successors $net]
    if {[llength $found] != 1} {
      fail "chain $index: after $length flops, net [$net getName] reaches [llength $found] scan inputs or outputs"
    }
    lassign [lindex $found 0] kind target inversions step_lockups
    incr lockups $step_lockups
    if {$kind eq "out"} {
      if {$target != $index} {
        fail "chain $index ends at scan_out\[$target\]"
      }
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      fail "chain $index: $name is already on a chain"
    }
    dict set on_chain $name $index
    incr length
    set output [$target findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      fail "chain $index: $name has no QN connection"
    }
    set net [$output getNet]
  }
  puts [format "layout-figures: chain %2d: %d flops, %d lockup latches" $index $length $lockups]
  lappend lengths $length
}

# Count flip-flops left off the chains
set off_chain 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]] && ![dict exists $on_chain [$inst getName]]} {
    incr off_chain
    if {$off_chain <= 5} {
      puts "layout-figures: off every chain: [$inst getName]"
    }
  }
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$shortest == 0} {
  fail "a scan chain holds no flip-flop"
}
set imbalance [expr {100.0 * ($longest - $shortest) / $shortest}]
puts "layout-figures: chains $shortest to $longest flops, [dict size $on_chain] flops on chains"
figure "scan chains" [llength $lengths] "" "= $chain_count" [expr {[llength $lengths] == $chain_count}]
figure "scan chain imbalance" [format %.2f $imbalance] % "<= $balance_limit %" [expr {$imbalance <= $balance_limit}]
figure "flops off the chains" $off_chain "" "= 0" [expr {$off_chain == 0}]

if {$failures} {
  puts "layout-figures: FAIL ($failures figures missed)"
  exit 1
}
puts "layout-figures: PASS"
