read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# M9 carries only the supply straps, which are also the VDD and VSS pins. The
# straps and their vias from M8 are dropped in this session, so that the
# abstract obstructs M1 to M8 and leaves M9 open for the parent's grid to
# land on the pins.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [$box getTechVia] != "NULL" } {
        set top_layer [[$box getTechVia] getTopLayer]
      } elseif { [$box getBlockVia] != "NULL" } {
        set top_layer [[$box getBlockVia] getTopLayer]
      } else {
        set top_layer [$box getTechLayer]
      }
      if { $top_layer == $m9 } {
        odb::dbSBox_destroy $box
      }
    }
  }
}

write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/lef/potoroo_dnr.lef
