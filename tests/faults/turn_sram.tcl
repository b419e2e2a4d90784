read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Deliberate test bug: one north-row SRAM is turned to R0.
set macro [$block findInst u_line_buffer.u_sram_f0_even.u_macro]
if { $macro == "NULL" } {
  error "SRAM f0_even is not in the database."
}
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setPlacementStatus $status
puts "[$macro getName] now [$macro getOrient], [$macro getPlacementStatus]"

write_db $::env(FAULT_ODB)
