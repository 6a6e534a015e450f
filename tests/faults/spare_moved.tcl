# ----------------------------------------------------------------------------
# spare_moved.tcl  Deliberate test bug: one spare cell moved by legalisation
# ----------------------------------------------------------------------------
# Usage: DATABASE=x.odb openroad -no_init -exit tests/faults/spare_moved.tcl
# The database is rewritten in place, so give it a copy of the build. The
# first NAND2 of the first cluster moves one row up, as a legaliser would
# move a cell that had lost its FIXED status, and is left PLACED.

set database $::env(DATABASE)
read_db $database
set block [ord::get_db_block]
set spare [$block findInst spare_c00_nand2_0]
if {$spare eq "NULL"} {
  error "no spare_c00_nand2_0 in $database"
}
lassign [$spare getLocation] x y
$spare setPlacementStatus PLACED
$spare setLocation $x [expr {$y + [[$spare getMaster] getHeight]}]
write_db $database
puts "spare_moved: spare_c00_nand2_0 moved from ($x, $y) one row up"
