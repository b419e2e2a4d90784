set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr { [$core xMin] / double($dbu) }]
set core_y0 [expr { [$core yMin] / double($dbu) }]
set core_y1 [expr { [$core yMax] / double($dbu) }]
set die [$block getDieArea]
set die_width [expr { [$die xMax] / double($dbu) }]
set die_height [expr { [$die yMax] / double($dbu) }]
set site_width 0.054

# MACRO ROWS
# Pins face east toward the logic: R180 on the north row, MY on the south row.
# Each macro is followed by its pin-escape channel.
set west_strip 28.0     ;# stream in, phase and unwrap
set channel 10.0        ;# pin escape and hold buffers east of each macro
set halo $::env(MACRO_ROWS_HALO_X)

set macro_rows {
  north R180 {f0_even f0_odd dist_even}
  south MY   {f1_even f1_odd dist_odd}
}

set macro_count 0
set macro_east 0.0
foreach {row orient slots} $macro_rows {
  set x [expr { $core_x0 + $west_strip }]
  foreach slot $slots {
    set inst [$block findInst u_line_buffer.u_sram_$slot.u_macro]
    if { $inst == "NULL" } {
      utl::error FLW 910 "Macro u_line_buffer.u_sram_$slot.u_macro not found."
    }
    set master [$inst getMaster]
    set width [expr { [$master getWidth] / double($dbu) }]
    set height [expr { [$master getHeight] / double($dbu) }]
    set x [expr { $core_x0 + round(($x - $core_x0) / $site_width) * $site_width }]
    if { $row == "north" } {
      set y [expr { $core_y1 - $height }]
    } else {
      set y $core_y0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact

    # The pins must sit on the M4 tracks (0.012 um offset, 0.048 um pitch).
    # Turned R180 against the core edge they fall half a pitch off, which
    # left shorts to the macro's M4 obstruction that the router could not
    # clear, so the north row is lowered by that half pitch.
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set off_track [expr { ($pin_y - round(0.012 * $dbu)) % round(0.048 * $dbu) }]
    if { $off_track != 0 } {
      set y [expr { $y - $off_track / double($dbu) }]
      set box [$inst getBBox]
      $inst setPlacementStatus PLACED
      $inst setLocation [$box xMin] [expr { [$box yMin] - $off_track }]
    }
    $inst setPlacementStatus FIRM

    # The channel's blockage is soft: global placement keeps out, while
    # legalization and hold repair may still use it.
    set channel_x0 [expr { $x + $width + $halo }]
    set channel_x1 [expr { $x + $width + $channel - $halo }]
    create_blockage -region [list $channel_x0 $y $channel_x1 [expr { $y + $height }]] -soft

    set x [expr { $x + $width + $channel }]
    set macro_east [expr { max($macro_east, $x) }]
    incr macro_count
  }
}
utl::info FLW 911 [format "Placed %d macros, logic east of x = %.2f um" $macro_count $macro_east]

# PINS
# Bus bits run in order along their edge, on the layer's routing tracks.
proc place_edge_pins { names edge layer start end } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set die_width [expr { [$die xMax] / double($dbu) }]
  set die_height [expr { [$die yMax] / double($dbu) }]
  set track_offset 0.012
  set track_pitch 0.048
  set count [llength $names]
  set step [expr { $count > 1 ? ($end - $start) / ($count - 1) : 0.0 }]
  set index 0
  foreach name $names {
    set along [expr { $start + $index * $step }]
    set along [expr { $track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch }]
    switch $edge {
      west  { set location [list 0.0 $along]; set size {0.24 0.024} }
      east  { set location [list $die_width $along]; set size {0.24 0.024} }
      south { set location [list $along 0.0]; set size {0.024 0.24} }
      north { set location [list $along $die_height]; set size {0.024 0.24} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

proc bus { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

set west_pins [concat [bus s_axis_tdata 64] s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready]
place_edge_pins $west_pins west M4 [expr { 0.2 * $die_height }] [expr { 0.8 * $die_height }]

set east_pins [concat [bus m_axis_tdata 48] m_axis_tuser m_axis_tlast m_axis_tvalid m_axis_tready]
place_edge_pins $east_pins east M4 [expr { 0.25 * $die_height }] [expr { 0.75 * $die_height }]

set north_pins [concat core_rst_n ring_rst_n ring_clk ring_in_valid [bus ring_in_data 16] \
  ring_out_valid [bus ring_out_data 16]]
place_edge_pins $north_pins north M5 [expr { $macro_east + 4.0 }] [expr { $die_width - 8.0 }]

# Scan pins pair scan_in[i] with scan_out[i] from west to east, so that a
# chain stitched in a vertical strip starts and ends above its own pins.
set south_pins scan_en
for { set i 0 } { $i < 16 } { incr i } {
  lappend south_pins "scan_in\[$i\]" "scan_out\[$i\]"
}
place_edge_pins $south_pins south M5 4.0 [expr { $die_width - 14.0 }]
place_edge_pins core_clk south M5 [expr { $die_width - 6.0 }] [expr { $die_width - 6.0 }]
