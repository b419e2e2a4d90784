read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Deliberate test bug: every SLVT buffer and gate on a clock net goes back to
# its RVT twin, as if the tree had been built without CLOCK_VT.
set swapped 0
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set inst [$driver getInst]
  set name [[$inst getMaster] getName]
  if { ![regexp {^(BUF|ICG).*_ASAP7_75t_SL$} $name] } {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]R]
  if { $twin != "NULL" } {
    $inst swapMaster $twin
    incr swapped
  }
}
if { $swapped == 0 } {
  error "No SLVT clock cells found."
}
puts "$swapped clock buffers and gates swapped to RVT"

write_db $::env(FAULT_ODB)
