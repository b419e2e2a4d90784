read_db $::env(FAULT_ODB)
set block [ord::get_db_block]

# Deliberate test bug: one SRAM's clock buffer is fed from the net beside the
# core_clk pin, ahead of the whole tree, as if it had been hung on the wrong
# tap.
set sram_buffer ""
set root_net ""
foreach inst [$block getInsts] {
  if { [string match clkbuf_sram_f0_odd* [$inst getName]] } {
    set sram_buffer $inst
  }
  if { [string match BUFx16f* [[$inst getMaster] getName]]
       && [[$inst findITerm Y] getNet] != "NULL"
       && [string match clknet_root_core_clk* [[[$inst findITerm Y] getNet] getName]] } {
    set root_net [[$inst findITerm Y] getNet]
  }
}
if { $sram_buffer == "" || $root_net == "" } {
  error "No SRAM f0_odd clock buffer or core_clk root net found."
}
set input [$sram_buffer findITerm A]
$input disconnect
$input connect $root_net
puts "SRAM f0_odd clock buffer fed from [$root_net getName]"

write_db $::env(FAULT_ODB)
