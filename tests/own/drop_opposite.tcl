# Layout without one opposite revision cell

read_db $::env(FAULT_IN)
set inst [[ord::get_db_block] findInst revision_opposite_3]
if {$inst eq "NULL"} { error "drop-opposite: no revision_opposite_3 in $::env(FAULT_IN)" }
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
write_db $::env(FAULT_OUT)
puts "drop-opposite: wrote $::env(FAULT_OUT) without revision_opposite_3"
