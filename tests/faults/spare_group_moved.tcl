read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Deliberate test bug: every spare of the first group is moved 2 um east.
set names {}
foreach inst [$block getInsts] {
  if { [string match spare_g* [$inst getName]] } {
    lappend names [$inst getName]
  }
}
if { ![regexp {^spare_(g\d+)_} [lindex [lsort $names] 0] -> group] } {
  error "No spare group in the database."
}
foreach name [lsort $names] {
  if { ![string match spare_${group}_* $name] } {
    continue
  }
  set spare [$block findInst $name]
  lassign [$spare getLocation] x y
  set status [$spare getPlacementStatus]
  $spare setPlacementStatus PLACED
  $spare setLocation [expr { $x + 2 * $dbu }] $y
  $spare setPlacementStatus $status
  puts "$name moved from $x $y to [$spare getLocation]"
}

write_db $::env(FAULT_ODB)
