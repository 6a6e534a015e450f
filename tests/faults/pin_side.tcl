# ----------------------------------------------------------------------------
# pin_side.tcl  Deliberate test bug: out_valid moved to the west edge
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb openroad -no_init -exit tests/faults/pin_side.tcl
# The database is rewritten in place, so give it a copy of the build.

set_thread_count 4
set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]

set bterm [$block findBTerm out_valid]
set pin   [lindex [$bterm getBPins] 0]
set box   [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set low   [$box yMin]
set high  [$box yMax]
set status [$pin getPlacementStatus]

# Same shape and height, on the die's west edge
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer 0 $low $width $high
$pin setPlacementStatus $status
puts "out_valid on [$layer getName] at x 0 to $width, y $low to $high"

write_db $database
