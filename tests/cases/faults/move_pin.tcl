# Move rx_valid from the west to the east die edge of a database, in place
#   ODB=path openroad -exit tests/cases/faults/move_pin.tcl
# The pin keeps its layer and size, 5 um above its old height, clear of the decision pins.

read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm rx_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set bottom [expr {[$box yMin] + 5000}]
set top [expr {[$box yMax] + 5000}]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] $top
write_db $::env(ODB)
puts "rx_valid moved to the east edge of $::env(ODB)"
