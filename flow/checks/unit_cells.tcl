# CELLS BY UNIT
# Registers, clock gates and macros keep their unit in their names. Every
# other cell of the flat netlist is counted with the first named cell found
# in its fanout, walking back from the named cells' inputs.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set owner [dict create]
set queue {}
foreach inst [$block getInsts] {
  if { [regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> unit] } {
    dict set owner [$inst getName] $unit
    lappend queue $inst
  }
}

while { [llength $queue] } {
  set next {}
  foreach inst $queue {
    set unit [dict get $owner [$inst getName]]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
        continue
      }
      foreach driver [[$iterm getNet] getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { ![dict exists $owner [$source getName]] } {
          dict set owner [$source getName] $unit
          lappend next $source
        }
      }
    }
  }
  set queue $next
}

set counts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set unit [expr { [dict exists $owner $name] ? [dict get $owner $name] : "ports" }]
  set master [$inst getMaster]
  set area [expr { [$master getWidth] * [$master getHeight] / double($dbu * $dbu) }]
  dict incr counts "$unit cells"
  dict set counts "$unit area" [expr { ([dict exists $counts "$unit area"] ? [dict get $counts "$unit area"] : 0.0) + $area }]
  if { [regexp {^(DFF|SDF)} [$master getName]] } {
    dict incr counts "$unit flops"
  }
}

set report [open $::env(CHECK_REPORT) w]
puts $report [format "%-20s %8s %8s %10s" unit cells flops area_um2]
set units {}
dict for {key value} $counts {
  lassign $key unit kind
  if { $kind == "cells" } {
    lappend units [list $unit $value]
  }
}
set total_cells 0
set total_area 0.0
foreach entry [lsort -integer -decreasing -index 1 $units] {
  lassign $entry unit cells
  set flops [expr { [dict exists $counts "$unit flops"] ? [dict get $counts "$unit flops"] : 0 }]
  set area [dict get $counts "$unit area"]
  puts $report [format "%-20s %8d %8d %10.1f" $unit $cells $flops $area]
  incr total_cells $cells
  set total_area [expr { $total_area + $area }]
}
puts $report [format "%-20s %8d %8s %10.1f" total $total_cells "" $total_area]
puts $report "CHECK PASS"
close $report
