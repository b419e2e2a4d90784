# SYNTHESIS BUFFERS
# The floorplan stage removes them anyway (REMOVE_ABC_BUFFERS), so they go
# first and do not count in the size.
remove_buffers

# AREA AFTER THE SCAN SWAP
# Every DFFHQN flop becomes an SDFHx1 in POST_FLOORPLAN_TCL.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)]
if { $scan_master == "NULL" } {
  utl::error FLW 901 "No SDFHx1 master for the primary Vt $::env(PRIMARY_VT_TAG)."
}
set dbu [$block getDbUnitsPerMicron]
set scan_area [expr { [$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu) }]

set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    continue
  }
  set cell_area [expr { $cell_area + $area }]
  if { [string match DFFHQNx* [$master getName]] } {
    set swap_area [expr { $swap_area + $scan_area - $area }]
    incr flop_count
  }
}

# PROJECTED UTILIZATION
# The outline is fixed in config.mk. The scan swap reports the real figure;
# this one is told early, before the floorplan is made.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set core_area [expr { ($core_x1 - $core_x0) * ($core_y1 - $core_y0) }]
utl::info FLW 902 [format "Cells %.1f um2, scan swap +%.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $swap_area $flop_count $macro_area]
utl::info FLW 903 [format "Core %.2f um2, utilization after the swap %.2f%%" $core_area \
  [expr { 100.0 * ($cell_area + $swap_area + $macro_area) / $core_area }]]
