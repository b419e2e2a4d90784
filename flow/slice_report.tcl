# SLICE REGISTER DISTANCES
# Every slice register and clock gate must still sit within
# SLICE_TOLERANCE_UM of the site that slice.tcl gave it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit $::env(SLICE_TOLERANCE_UM)

set sites [open $::env(RESULTS_DIR)/slice_sites.txt r]
set report_file [expr { [info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$::env(REPORTS_DIR)/3_slice_distance.rpt" }]
set report [open $report_file w]
set count 0
set misses 0
set worst 0.0
while { [gets $sites line] >= 0 } {
  lassign [split $line] name site_x site_y
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    puts $report "$name missing"
    incr misses
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr { hypot($x - $site_x, $y - $site_y) / double($dbu) }]
  set worst [expr { max($worst, $distance) }]
  if { $distance > $limit } {
    puts $report [format "%s %.3f um from its site" $name $distance]
    incr misses
  }
  incr count
}
close $sites
puts $report [format "registers %d, worst %.3f um, over %.1f um: %d" $count $worst $limit $misses]
if { $count > 0 && $misses == 0 } {
  puts $report "CHECK PASS"
}
close $report

if { $misses > 0 } {
  utl::error FLW 945 "$misses slice registers moved over $limit um from their sites."
}
utl::info FLW 946 [format "Slice registers: %d within %.1f um (worst %.3f um)" $count $limit $worst]
