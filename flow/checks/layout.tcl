set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
read_db $db_file
set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
set failures 0
puts $report "database $db_file"

# PLACEMENT LEGALITY
# check_placement covers standard cells and macros alike: sites, rows,
# overlaps and the die edge. In a floorplan database only macros, taps and
# slice registers are placed, so it waits for placement.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 && [string match 2_* $::env(CHECK_STAGE)] } {
  puts $report "note: $unplaced cells not placed yet, check_placement runs from 3_place on"
} elseif { $unplaced > 0 } {
  puts $report "FAIL $unplaced cells not placed"
  incr failures
} elseif { [catch { check_placement -verbose } message] } {
  puts $report "FAIL check_placement: $message"
  incr failures
} else {
  puts $report "pass check_placement"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set legal [expr { [$inst getOrient] in {R0 MY MX R180} && [$inst isPlaced] &&
    [$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax] }]
  foreach other $macros {
    set other_box [$other getBBox]
    if { $other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      set legal 0
    }
  }
  puts $report "[expr { $legal ? {pass} : {FAIL} }] macro $name [$inst getOrient] at [$box xMin] [$box yMin]"
  if { !$legal } {
    incr failures
  }
}

# SUPPLY NETS
# Every supply pin must be on its net, and each net must reach its pins.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL" } {
      incr unconnected
    }
  }
}
puts $report "[expr { $unconnected == 0 ? {pass} : {FAIL} }] $unconnected supply pins on no net"
if { $unconnected > 0 } {
  incr failures
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts $report "FAIL check_power_grid $net: $message"
    incr failures
  } else {
    puts $report "pass check_power_grid $net"
  }
}

puts $report [expr { $failures == 0 ? "CHECK PASS" : "CHECK FAIL" }]
close $report
