# Turn capture RAM 0 upright in a placed database, in place
#   ODB=path openroad -exit tests/cases/faults/turn_macro.tcl
# Upright, its port 0 faces the south core edge instead of the band. OpenDB turns it about
# its origin, so it also rises by its own height into the band.

read_db $::env(ODB)
set macro [[ord::get_db_block] findInst u_capture_ram0.u_sram]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus FIRM
write_db $::env(ODB)
puts "[$macro getName] turned to [$macro getOrient] in $::env(ODB)"
