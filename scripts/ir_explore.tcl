# Static drop of one supply net for a candidate grid, for comparing grids.
# DB: a placed or routed database. PDN: a grid script; the database's own
# grid is replaced by it. NET: VDD or VSS. SOURCES: "x y ..." in um, 1.6 um
# squares on M9. WATTS: lines of "instance watts". OUT: file stem.
read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc remove_supply_pins { block } {
  foreach bterm [$block getBTerms] {
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      foreach pin [$bterm getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
}

# CANDIDATE GRID
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
remove_supply_pins $block
pdngen -reset
source $::env(PDN)
pdngen

# The pins that pdngen makes would feed every M9 strap over its whole
# length, so they go, and the supply points alone feed the net.
remove_supply_pins $block

# RESISTANCE AND POWER
# Ohms a square and a cut, as sign-off reads the kit.
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set missing 0
set watts [open $::env(WATTS) r]
while { [gets $watts line] >= 0 } {
  lassign $line name power
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    incr missing
    continue
  }
  psm::set_inst_power $inst [sta::cmd_scene] $power
}
close $watts
utl::info FLW 970 "$missing instances of the power file are not in the database."

# SUPPLY POINTS
set net [$block findNet $::env(NET)]
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
foreach {x y} $::env(SOURCES) {
  odb::dbBox_create $pin [$tech findLayer M9] [expr { round(($x - 0.8) * 1000) }] \
    [expr { round(($y - 0.8) * 1000) }] [expr { round(($x + 0.8) * 1000) }] [expr { round(($y + 0.8) * 1000) }]
}
$pin setPlacementStatus FIRM

analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT).voltage.csv
