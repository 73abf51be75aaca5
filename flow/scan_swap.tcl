# Scan flip-flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Collect the plain flip-flops first, since the loop below replaces them
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName]]} {
    lappend plain $inst
  }
}
puts "Scan swap: [llength $plain] flip-flops to replace"

# Replace each DFFHQN by the SDFH of the same drive and threshold, keeping its name
foreach inst $plain {
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    error "Scan swap: no scan twin $scan_name for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
}

# Stop on any other register, which scan would miss
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left]} {
  error "Scan swap: registers without a scan twin: [lrange $left 0 9]"
}
puts "Scan swap: done, every flip-flop is an SDFH"
