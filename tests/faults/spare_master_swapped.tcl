read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Deliberate test bug: the first spare NAND2x1 is swapped from LVT to its
# SLVT twin, as a stage that sized spares would do.
set names {}
foreach inst [$block getInsts] {
  if { [string match spare_g*_nand0 [$inst getName]] } {
    lappend names [$inst getName]
  }
}
if { [llength $names] == 0 } {
  error "No spare NAND2 in the database."
}
set spare [$block findInst [lindex [lsort $names] 0]]
set master [[$spare getMaster] getName]
set twin [$db findMaster [regsub {_L$} $master _SL]]
if { $twin == "NULL" || [$twin getName] == $master } {
  error "$master has no SLVT twin."
}

# swapMaster refuses a dont_touch instance.
set hold [$spare isDoNotTouch]
$spare setDoNotTouch 0
$spare swapMaster $twin
$spare setDoNotTouch $hold
puts "[$spare getName] swapped from $master to [[$spare getMaster] getName]"

write_db $::env(FAULT_ODB)
