# Layout with one spare clock gate opened outside a binding list

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set flop [$block findInst spare_gate_0_enable]
set low_cell [$block findInst spare_gate_0_tielo]
if {$flop eq "NULL" || $low_cell eq "NULL"} { error "open-spare-gate: no spare_gate_0_enable or spare_gate_0_tielo in $::env(FAULT_IN)" }

# Move the enable flip-flop's D from its tie-high to the tie-low beside it, as a change would
set low [odb::dbNet_create $block open_spare_gate_low]
$low_cell setDoNotTouch 0
[$low_cell findITerm L] connect $low
$low_cell setDoNotTouch 1
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $low
write_db $::env(FAULT_OUT)
puts "open-spare-gate: wrote $::env(FAULT_OUT) with spare_gate_0_enable/D on spare_gate_0_tielo"
