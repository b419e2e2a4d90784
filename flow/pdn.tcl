# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1/M2, straps on M5 to M7, and an M8/M9 mesh whose M9 straps are
# the block's supply pins. Signals stop at M7, so M8 is dense: it spreads the
# current of each M9 supply point over the M7 straps (see the plan's supply
# grid section).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default V6 arrays break the deck's cut spacing, and its V8 arrays
# break the wide-metal rules, so both get an explicit cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each SRAM gets its own M5 straps over its M4 supply pins, as many a net as
# fit at a 2.16 um pitch inside the pins' span (seven on a 256x64, four on a
# 256x32). The core straps stop at the 2 um halo.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  set width [expr { [$master getWidth] / double($dbu) }]
  set straps [expr { int(($width - 1.8) / 2.16) + 1 }]
  set grid [string map {. _} [$inst getName]]
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [$inst getName] \
    -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5 \
    -number_of_straps $straps
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}
