read_db $::env(FAULT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Deliberate test bug: every second RVT logic cell is swapped to its SLVT
# twin, well over the share allowed. The spares' tie cells are dont_touch,
# which odb would refuse to swap, and are passed over.
set seen 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match *_ASAP7_75t_R $name] || [$inst isDoNotTouch] } {
    continue
  }
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 || [incr seen] % 2 } {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-1]SL]
  if { $twin != "NULL" } {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "$swapped of $seen RVT logic cells swapped to SLVT"

write_db $::env(FAULT_ODB)
