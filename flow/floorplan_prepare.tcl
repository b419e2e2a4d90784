# SYNTHESIS BUFFERS
# The floorplan stage removes them anyway (REMOVE_ABC_BUFFERS), so they go
# first and do not count in the size.
remove_buffers

# DIE SIZE FROM THE NETLIST
# The core is sized for the area after the scan swap: every DFFHQN flop will
# become an SDFHx1 in POST_FLOORPLAN_TCL, so its extra area is counted here.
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

set target [expr { $::env(TARGET_UTILIZATION) / 100.0 }]
set core_need [expr { ($cell_area + $swap_area + $macro_area) / $target }]

# 3:2 DIE AROUND THE CORE
# Die sides are kept on a 1.08 um grid (4 rows, 20 sites), so the core edges
# land on rows and sites after the margin is taken off. Of the two heights
# next to the exact one, the one closer to the target is kept.
set margin $::env(CORE_MARGIN_UM)
set aspect $::env(DIE_ASPECT)
set step 1.08
set b [expr { -2.0 * $margin * (1.0 + $aspect) }]
set c [expr { 4.0 * $margin * $margin - $core_need }]
set height [expr { (-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect) }]
set best ""
foreach candidate [list [expr { floor($height / $step) }] [expr { ceil($height / $step) }]] {
  set candidate_height [expr { $candidate * $step }]
  set candidate_width [expr { round($aspect * $candidate) * $step }]
  set error [expr { abs(($candidate_width - 2 * $margin) * ($candidate_height - 2 * $margin) - $core_need) }]
  if { $best == "" || $error < $best } {
    set best $error
    set height $candidate_height
    set width $candidate_width
  }
}

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $width - $margin }] [expr { $height - $margin }]]

utl::info FLW 902 [format "Cells %.1f um2, scan swap +%.1f um2 (%d flops), macros %.1f um2" \
  $cell_area $swap_area $flop_count $macro_area]
utl::info FLW 903 [format "Die %.3f x %.3f um, core %.3f x %.3f um for %.0f%% utilization" \
  $width $height [expr { $width - 2 * $margin }] [expr { $height - 2 * $margin }] \
  $::env(TARGET_UTILIZATION)]
