#!/usr/bin/env -S openroad -no_init -no_splash -threads 4 -exit
set odb build/flow/results/asap7/potoroo_dnr/base/6_final.odb
if { [info exists ::env(ODB)] && $::env(ODB) != "" } {
  set odb $::env(ODB)
}
if { ![info exists ::env(OUT)] || $::env(OUT) == "" } {
  puts "ROUTER MARKERS FAIL: OUT names no report"
  exit 1
}
set out $::env(OUT)
if { ![file readable $odb] } {
  puts "ROUTER MARKERS FAIL: no database $odb"
  exit 1
}
set box {}
if { [info exists ::env(BOX)] && [string trim $::env(BOX)] != "" } {
  set box [string map {, " "} [string trim $::env(BOX)]]
  if { [llength $box] != 4 || [llength [lsearch -all -not -regexp $box {^-?[0-9.]+$}]] > 0 } {
    puts "ROUTER MARKERS FAIL: BOX '$::env(BOX)' is not four numbers in um"
    exit 1
  }
}
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# CHECK
# The database is only read: nothing here writes it. The check keeps the
# design that it read first, so each box needs a session of its own.
set raw $out.drt
file delete -force $out $raw
set start [clock seconds]
if { $box == {} } {
  set region "die [expr { [$die xMin] / double($dbu) }] [expr { [$die yMin] / double($dbu) }] [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]"
  drt::check_drc -output_file $raw -marker_name router_markers
} else {
  set region "box [join $box { }]"
  drt::check_drc -box [lmap value $box { expr { round($value * $dbu) } }] -output_file $raw -marker_name router_markers
}
set seconds [expr { [clock seconds] - $start }]
set category [$block findMarkerCategory router_markers]
set count [expr { $category == "NULL" ? 0 : [$category getMarkerCount] }]

# REPORT
# The router's file is empty when it finds nothing, so the header line
# carries the count and the classifier holds the records to it.
set lines {}
if { [file exists $raw] } {
  set handle [open $raw r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
}
set handle [open $out w]
puts $handle "# router_markers: database $odb, $region, $count markers, $seconds s; written by scripts/router_markers.tcl"
foreach line $lines {
  puts $handle $line
}
close $handle
file delete -force $raw
puts "router markers: $count over the $region ($seconds s), report $out"
