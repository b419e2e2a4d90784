read_db $::env(PIN_TABLE_ODB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

proc microns { value } {
  format %.3f [expr { $value / $::dbu }]
}

proc table { out rows } {
  set widths [lrepeat [llength [lindex $rows 0]] 0]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr { max([lindex $widths $index], [string length $cell]) }]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $out $rule
  foreach row $rows {
    puts $out [string trimright [join [lmap width $widths cell $row { format "%-${width}s" $cell }] "  "]]
    if { $row == [lindex $rows 0] } {
      puts $out $rule
    }
  }
  puts $out $rule
}

# SIGNAL PINS
# Bits of one bus on one edge and layer are merged into a row, with the
# span of their centres along the edge and their pitch.
set groups [dict create]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bus $name
  set bit ""
  regexp {^(.*)\[(\d+)\]$} $name -> bus bit
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { [$box xMin] == [$die xMin] } {
        set edge west
      } elseif { [$box xMax] == [$die xMax] } {
        set edge east
      } elseif { [$box yMin] == [$die yMin] } {
        set edge south
      } elseif { [$box yMax] == [$die yMax] } {
        set edge north
      } else {
        error "$name does not reach the die edge"
      }
      set along [expr { $edge in {west east} ? ([$box yMin] + [$box yMax]) / 2.0 : ([$box xMin] + [$box xMax]) / 2.0 }]
      dict lappend groups [list $edge $layer $bus [string tolower [$bterm getIoType]]] [list $along $bit]
    }
  }
}

set out [open $::env(PIN_TABLE_OUT) w]
puts $out "Pin map"
puts $out "======="
puts $out ""
puts $out "Signal pins by edge of the die ([microns [$die dx]] x [microns [$die dy]] um), from\
  $::env(PIN_TABLE_ODB). Positions are pin centres in um, along x on the north and south\
  edges and along y on the east and west edges."
puts $out ""
foreach edge { north east south west } {
  set rows [list {pins direction layer from to pitch count}]
  set keys [lsort -index 2 [lmap key [dict keys $groups] { if { [lindex $key 0] != $edge } continue; set key }]]
  if { [llength $keys] == 0 } {
    continue
  }
  set sorted {}
  foreach key $keys {
    set pins [lsort -real -index 0 [dict get $groups $key]]
    lappend sorted [list [lindex $pins 0 0] $key $pins]
  }
  foreach item [lsort -real -index 0 $sorted] {
    lassign $item - key pins
    lassign $key - layer bus direction
    set first [lindex $pins 0]
    set last [lindex $pins end]
    set count [llength $pins]
    set pitch [expr { $count > 1 ? [microns [expr { ([lindex $last 0] - [lindex $first 0]) / ($count - 1) }]] : "" }]
    set label [expr { [lindex $first 1] == "" ? $bus : "$bus\[[lindex $first 1]:[lindex $last 1]\]" }]
    lappend rows [list $label $direction $layer [microns [lindex $first 0]] [microns [lindex $last 0]] $pitch $count]
  }
  puts $out [string totitle $edge]
  puts $out [string repeat - [string length $edge]]
  puts $out ""
  table $out $rows
  puts $out ""
}

# SUPPLY STRAPS
set straps {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend straps [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [$bterm getName] \
        [[$box getTechLayer] getName] [$box getDX] [$box yMin] [$box yMax]]
    }
  }
}
set straps [lsort -real -index 0 $straps]
set rows [list {net layer "centre x" width "from y" "to y"}]
foreach strap $straps {
  lassign $strap centre net layer width y0 y1
  lappend rows [list $net $layer [microns $centre] [microns $width] [microns $y0] [microns $y1]]
}
set pitches {}
for { set index 2 } { $index < [llength $straps] } { incr index } {
  if { [lindex $straps $index 1] == [lindex $straps [expr { $index - 2 }] 1] } {
    lappend pitches [microns [expr { [lindex $straps $index 0] - [lindex $straps [expr { $index - 2 }] 0] }]]
  }
}
puts $out "Supply straps"
puts $out "-------------"
puts $out ""
puts $out "The VDD and VSS pins are upright straps, alternating, with a pitch of\
  [join [lsort -unique $pitches] { and }] um between straps of one net."
puts $out ""
table $out $rows
close $out
