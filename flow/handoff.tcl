# Hand-off views of one corner

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "Hand-off: $name is not set"
  }
  return $::env($name)
}
set corner [need HANDOFF_CORNER]
set database [need HANDOFF_DB]
set parasitics [need HANDOFF_SPEF]
set out [need HANDOFF_OUT]
foreach file [list $database $parasitics] {
  if {![file exists $file]} {
    error "Hand-off: $file not found"
  }
}

# Read only this corner's libraries
# With several corners in one session the fast view takes the slow clock-to-output.
set tags {slow SS fast FF typ TT}
if {![dict exists $tags $corner]} {
  error "Hand-off: unknown corner $corner"
}
set tag [dict get $tags $corner]
set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                  OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                  SEQ_${vt}_${tag}_nldm_220123.lib] {
    read_liberty $libdir/asap7sc7p5t_$name
  }
}

# Memories have typical views only
foreach memory {fakeram7_256x32 fakeram_256x128} {
  read_liberty $libdir/$memory.lib
}

read_db $database
read_spef $parasitics

# Write one mode's constraints as the built tree resolves them
if {[info exists ::env(HANDOFF_MODE)] && $::env(HANDOFF_MODE) ne ""} {
  set mode $::env(HANDOFF_MODE)
  set ::clock_tree_built 1
  source constraints/$mode.sdc
  write_sdc -no_timestamp $out/jayapura_eq_$mode.sdc
  puts "Hand-off: constraints of mode $mode written"
  exit
}

# Read constraints without a driving cell on the ports
# A driving cell would be counted into every arc of the model, the clock's included.
read_sdc [file join [file dirname [info script]] handoff.sdc]

puts "Hand-off: timing model at corner $corner"
write_timing_model -library_name jayapura_eq_$corner -cell_name jayapura_eq $out/jayapura_eq_$corner.lib

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  puts "Hand-off: LEF abstract"
  write_abstract_lef -bloat_occupied_layers $out/jayapura_eq.lef
}
puts "Hand-off: corner $corner done"
