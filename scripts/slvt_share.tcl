#!/usr/bin/env -S openroad -no_init -no_splash -threads 1 -exit
set odb build/flow/results/asap7/potoroo_dnr/base/6_final.odb
if { [info exists ::env(ODB)] && $::env(ODB) != "" } {
  set odb $::env(ODB)
}
set limit 25.0
if { [info exists ::env(SLVT_LIMIT)] && $::env(SLVT_LIMIT) != "" } {
  set limit $::env(SLVT_LIMIT)
}
if { ![string is double -strict $limit] } {
  puts "SLVT SHARE FAIL: SLVT_LIMIT '$limit' is not a number"
  exit 1
}
if { ![file readable $odb] } {
  puts "SLVT SHARE FAIL: no database $odb"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# STANDARD CELLS BY FLAVOR
# Macros and every cell without a signal pin (taps, fill, decap) are left out.
set count [dict create SLVT 0 LVT 0 RVT 0 other 0]
set area [dict create SLVT 0.0 LVT 0.0 RVT 0.0 other 0.0]
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    continue
  }

  set name [$master getName]
  switch -glob -- $name {
    *_SL { set flavor SLVT }
    *_L { set flavor LVT }
    *_R { set flavor RVT }
    default {
      set flavor other
      lappend others $name
    }
  }
  dict incr count $flavor
  dict set area $flavor [expr { [dict get $area $flavor] + \
    [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
}

# REPORT
set cells [tcl::mathop::+ {*}[dict values $count]]
set cell_area [tcl::mathop::+ {*}[dict values $area]]
if { $cells == 0 } {
  puts "SLVT SHARE FAIL: no placed standard cells in $odb"
  exit 1
}
puts "database $odb"
puts [format "%-6s %8s %8s %12s %8s" flavor cells share area_um2 share]
foreach flavor {SLVT LVT RVT other} {
  puts [format "%-6s %8d %7.2f%% %12.1f %7.2f%%" $flavor [dict get $count $flavor] \
    [expr { 100.0 * [dict get $count $flavor] / $cells }] [dict get $area $flavor] \
    [expr { 100.0 * [dict get $area $flavor] / $cell_area }]]
}
puts [format "%-6s %8d %8s %12.1f" total $cells "" $cell_area]
if { [llength $others] > 0 } {
  puts "masters of no known flavor: [lsort -unique $others]"
}

set share [expr { 100.0 * [dict get $count SLVT] / $cells }]
if { $share > $limit } {
  puts [format "SLVT SHARE FAIL: %.2f%% of the cells are SLVT, above %g%%" $share $limit]
  exit 1
}
puts [format "SLVT SHARE PASS: %.2f%% of the cells are SLVT, at most %g%%" $share $limit]
