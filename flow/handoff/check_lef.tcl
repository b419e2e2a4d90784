foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_lef -library $::env(HANDOFF_DIR)/lef/potoroo_dnr.lef
read_def $::env(HANDOFF_DEF)
set report [open $::env(HANDOFF_CHECK_DIR)/lef.txt w]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster potoroo_dnr]
if { $master == "NULL" } {
  error "no potoroo_dnr in the abstract LEF"
}
set die [$block getDieArea]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] die_x0 die_y0 die_x1 die_y1

set misses 0
proc row { item def lef } {
  upvar misses misses
  set verdict [expr { $def == $lef ? "ok" : "MISS" }]
  if { $verdict != "ok" } {
    incr misses
  }
  puts $::report [format "%-28s %-22s %-22s %s" $item $def $lef $verdict]
}

proc side { x0 y0 x1 y1 } {
  upvar die_x0 die_x0 die_y0 die_y0 die_x1 die_x1 die_y1 die_y1
  set sides {}
  if { $x0 == $die_x0 } { lappend sides W }
  if { $x1 == $die_x1 } { lappend sides E }
  if { $y0 == $die_y0 } { lappend sides S }
  if { $y1 == $die_y1 } { lappend sides N }
  return [expr { [llength $sides] ? [join $sides ""] : "inside" }]
}

puts $report [format "%-28s %-22s %-22s %s" item DEF LEF result]

# SIZE
proc microns { value } {
  format %.3f [expr { double($value) / $::dbu }]
}
lassign [$master getOrigin] origin_x origin_y
row "origin um" "[microns $die_x0] [microns $die_y0]" "[microns $origin_x] [microns $origin_y]"
row "size um" "[microns [expr { $die_x1 - $die_x0 }]] x [microns [expr { $die_y1 - $die_y0 }]]" \
  "[microns [$master getWidth]] x [microns [$master getHeight]]"

# PINS
# Each pin's shapes as layer and rectangle, with its direction, use and side.
set def_pins [dict create]
foreach bterm [$block getBTerms] {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $shapes]]
}
set lef_pins [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
row "pins" [dict size $def_pins] [dict size $lef_pins]

set groups [dict create]
set differing {}
foreach name [lsort [dict keys $def_pins]] {
  lassign [dict get $def_pins $name] io use shapes
  foreach shape $shapes {
    set key "[expr { $use in {POWER GROUND} ? $use : $io }] [lindex $shape 0] [side {*}[lrange $shape 1 end]]"
    dict set groups $key def [expr { [dict exists $groups $key def] ? [dict get $groups $key def] + 1 : 1 }]
  }
  if { ![dict exists $lef_pins $name] || [dict get $lef_pins $name] != [dict get $def_pins $name] } {
    lappend differing $name
  }
}
foreach name [lsort [dict keys $lef_pins]] {
  lassign [dict get $lef_pins $name] io use shapes
  foreach shape $shapes {
    set key "[expr { $use in {POWER GROUND} ? $use : $io }] [lindex $shape 0] [side {*}[lrange $shape 1 end]]"
    dict set groups $key lef [expr { [dict exists $groups $key lef] ? [dict get $groups $key lef] + 1 : 1 }]
  }
  if { ![dict exists $def_pins $name] } {
    lappend differing $name
  }
}
foreach key [lsort [dict keys $groups]] {
  set def [expr { [dict exists $groups $key def] ? [dict get $groups $key def] : 0 }]
  set lef [expr { [dict exists $groups $key lef] ? [dict get $groups $key lef] : 0 }]
  row "shapes $key" $def $lef
}
row "pins with other shapes" 0 [llength [lsort -unique $differing]]
foreach name [lrange [lsort -unique $differing] 0 9] {
  puts $report "  $name DEF [expr { [dict exists $def_pins $name] ? [dict get $def_pins $name] : {none} }]"
  puts $report "  $name LEF [expr { [dict exists $lef_pins $name] ? [dict get $lef_pins $name] : {none} }]"
}

# OBSTRUCTIONS
# M1 to M8 are closed over the whole die, and M9 is left to the supply pins.
set covered [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if { [$box xMin] <= $die_x0 && [$box yMin] <= $die_y0 && [$box xMax] >= $die_x1 && [$box yMax] >= $die_y1 } {
    dict set covered $layer whole
  } elseif { ![dict exists $covered $layer] } {
    dict set covered $layer part
  }
}
foreach layer { M1 M2 M3 M4 M5 M6 M7 M8 M9 } {
  set expected [expr { $layer == "M9" ? "none" : "whole" }]
  row "obstruction $layer" $expected [expr { [dict exists $covered $layer] ? [dict get $covered $layer] : "none" }]
}

puts $report "lef: $misses misses"
close $report
