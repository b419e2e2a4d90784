read_db $::env(HANDOFF_ODB)

# PHYSICAL CELLS
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP_PRE ENDCAP_POST} } {
      lappend physical [$master getName]
    }
  }
}

write_verilog -include_pwr_gnd $::env(HANDOFF_DIR)/verilog/potoroo_dnr_physical.v
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/verilog/potoroo_dnr.v
