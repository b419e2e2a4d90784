# SCAN SWAP
# scan_replace crashes on this kit, so each DFFHQNx* is rebuilt by hand as an
# SDFHx1 under the same name, with CLK, D and QN on the same nets. SI and SE
# stay open until scan_stitch.tcl runs after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_name SDFHx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)
set scan_master [$db findMaster $scan_name]
if { $scan_master == "NULL" } {
  utl::error FLW 920 "Scan flop $scan_name not found."
}

set flops {}
foreach inst [$block getInsts] {
  if { [string match DFFHQNx* [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}

foreach flop $flops {
  set name [$flop getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  set scan [odb::dbInst_create $block $scan_master ${name}_scan]
  foreach {pin net} $nets {
    if { $net != "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $flop
  $scan rename $name
}

set left 0
foreach inst [$block getInsts] {
  if { [string match DFFHQ* [[$inst getMaster] getName]] } {
    incr left
  }
}
if { $left > 0 } {
  utl::error FLW 921 "$left flops were not swapped."
}

# UTILIZATION AFTER THE SWAP
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] != "CORE_WELLTAP" } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set core [$block getCoreArea]
set core_area [expr { [$core dx] * double([$core dy]) / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]

set report [open $::env(REPORTS_DIR)/2_scan_swap.rpt w]
puts $report [format "scan_flops %d" [llength $flops]]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_area_um2 %.1f" $core_area]
puts $report [format "utilization_pct %.2f" $utilization]
close $report
utl::info FLW 922 [format "Swapped %d flops to %s, utilization %.2f%%" \
  [llength $flops] $scan_name $utilization]

# PARKED CELLS
# repair_tie_fanout parks tie cells beside their loads' pins, some of them
# under the south macros, where they have no rail. Global placement places
# them properly, so they are unplaced here.
set parked 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus NONE
    incr parked
  }
}
utl::info FLW 923 "Unplaced $parked parked cells."
