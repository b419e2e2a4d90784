# Distances from the core_clk pin to the placed core_clk sinks, for the
# trunk plan (plan, Nine-tap derivative). ODB names the database.
read_db $::env(ODB)
source [file dirname [file normalize [info script]]]/../flow/clock_domain.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu }]

# SINKS
set distances {}
set farthest ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set iterm [$inst findITerm clk]
  } elseif { [string match SDFH* [$master getName]] || [string match DFF* [$master getName]] } {
    set iterm [$inst findITerm CLK]
  } else {
    continue
  }
  if { $iterm == "NULL" || [$iterm getNet] == "NULL" || [clock_port $iterm] != "core_clk" } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
  lappend distances $distance
  if { $farthest == "" || $distance > [lindex $farthest 0] } {
    set farthest [list $distance [$inst getName] $x $y]
  }
}

# SUMMARY
set distances [lsort -real $distances]
set count [llength $distances]
if { $count == 0 } {
  puts "CLOCK DISTANCES FAIL: no core_clk sinks in $::env(ODB)"
  exit 1
}
set sum 0.0
foreach distance $distances {
  set sum [expr { $sum + $distance }]
}
puts [format "core_clk pin (%.2f, %.2f) um, %d sinks" $pin_x $pin_y $count]
puts [format "mean %.1f um, p50 %.1f um, p99 %.1f um, farthest %.1f um (%s at %.1f, %.1f)" \
  [expr { $sum / $count }] [lindex $distances [expr { $count / 2 }]] \
  [lindex $distances [expr { int(0.99 * $count) }]] {*}$farthest]
