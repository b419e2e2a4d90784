# HOLD MARGIN BY ENDPOINT CLASS
# repair_timing takes one hold margin for every endpoint. The SRAM inputs and
# the registers that capture the data input ports keep the class margin
# through a hold uncertainty on their clock pins, which replaces the clock's
# own 10 ps (clocks.tcl) at those pins only. Output ports have over 50 ps of
# hold slack without repair, so they need no such pin.
proc set_hold_classes { margin } {
  set clock_uncertainty 10.0
  set uncertainty [expr { $clock_uncertainty + $::env(HOLD_CLASS_MARGIN_PS) - $margin }]

  set sram_pins [get_pins -quiet u_line_buffer.*.u_macro/clk]
  set capture_pins {}
  set paths [find_timing_paths -from [get_ports {s_axis_* m_axis_tready ring_in_* scan_in*}] \
    -path_delay min -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
  foreach path $paths {
    set pin [get_property $path endpoint]
    foreach inst_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { [get_property $inst_pin lib_pin_name] == "CLK" } {
        lappend capture_pins $inst_pin
      }
    }
  }
  set capture_pins [lsort -unique $capture_pins]
  if { [llength $sram_pins] != 6 || [llength $capture_pins] == 0 } {
    utl::error FLW 970 "Hold classes found [llength $sram_pins] SRAM and [llength $capture_pins] port capture clock pins."
  }
  set_clock_uncertainty -hold $uncertainty [concat $sram_pins $capture_pins]
  utl::info FLW 971 [format "Hold margin %.1f ps, %.1f ps at 6 SRAM and %d port capture clock pins." \
    $margin $::env(HOLD_CLASS_MARGIN_PS) [llength $capture_pins]]
  return [concat $sram_pins $capture_pins]
}
