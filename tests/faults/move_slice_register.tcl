read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Deliberate test bug: the first register of the site list is moved 2 um east
# of its site, twice the tolerance.
set sites [open [file dirname $::env(FAULT_ODB)]/slice_sites.txt r]
gets $sites line
close $sites
set name [lindex [split $line] 0]
set register [$block findInst $name]
if { $register == "NULL" } {
  error "$name is not in the database."
}
lassign [$register getLocation] x y
set status [$register getPlacementStatus]
$register setPlacementStatus PLACED
$register setLocation [expr { $x + 2 * $dbu }] $y
$register setPlacementStatus $status
puts "$name moved from $x $y to [$register getLocation]"

write_db $::env(FAULT_ODB)
