# ROUTED DATABASE
# Timing, slew and capacitance as sign-off sees them, and the edits that the
# ECO makes for the misses, written as a script for flow/eco.tcl. The
# extraction stays in this session: a detailed route after it in the same
# session saw half a million false violations.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted as sign-off extracts them: the kit's rules, with the via
# resistances (ohms a cut) that the platform's technology file leaves out.
# The timer sees an extraction only once it is read back as SPEF, and then
# at each corner only if read for it.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ECO_STEM).spef
read_spef -corner slow $::env(RESULTS_DIR)/$::env(ECO_STEM).spef
read_spef -corner fast $::env(RESULTS_DIR)/$::env(ECO_STEM).spef

source $::env(POTOROO_FLOW_DIR)/eco_constraints.tcl

# SUMMARY
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
set report [open $::env(REPORTS_DIR)/$::env(ECO_STEM).rpt w]
set summary [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance misses, both corners" \
  [file tail $::env(ECO_DB)] $setup $hold $slews $caps]
puts $report $summary
utl::info FLW 960 $summary

# SLEW
# repair_design judges slew on its own wire estimate, which misses these, so
# the pins over the kit's 320 ps limit, less a margin, are moved behind a new
# buffer at their centre. The tighter limit holds only in this session.
set_max_transition [expr { 320.0 * (1.0 - $::env(ECO_SLEW_MARGIN_PCT) / 100.0) }] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 3
set lines [split [sta::redirect_string_end] "\n"]
set slow_pins [dict create]
foreach line $lines {
  if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if { [llength $pin] != 1 } {
      utl::error FLW 964 "Slew report names $name, which matches [llength $pin] pins."
    }
    dict lappend slow_pins [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}

# Each load is named by a get_pins of its own: a list of patterns in one
# get_pins matched none of these escaped names.
set patch [open $::env(RESULTS_DIR)/$::env(ECO_STEM)_patch.tcl w]
set count 0
dict for {net pins} $slow_pins {
  set sum_x 0
  set sum_y 0
  set loads {}
  foreach pin $pins {
    set pattern [string map {[ \\[ ] \\]} $pin]
    set box [[sta::sta_to_db_pin [get_pins $pattern]] getBBox]
    incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    append loads " \\\n    \[get_pins {$pattern}\]"
  }
  set x [expr { $sum_x / [llength $pins] / double($dbu) }]
  set y [expr { $sum_y / [llength $pins] / double($dbu) }]
  # With every load of the net named, insert_buffer moved the driver onto
  # the new net and left the buffer's input open. Such a net is buffered
  # whole instead.
  set net_pattern [string map {[ \\[ ] \\]} $net]
  set net_loads 0
  foreach iterm [[sta::sta_to_db_net [get_nets $net_pattern]] getITerms] {
    if { [$iterm isInputSignal] } {
      incr net_loads
    }
  }
  if { [llength $pins] >= $net_loads } {
    set loads ""
  } else {
    set loads " -load_pins \[concat$loads\]"
  }
  puts $patch [format "insert_buffer -buffer_cell %s -net {%s} -location {%.3f %.3f} -buffer_name eco_slew_%d -net_name eco_slew_net_%d%s" \
    $::env(ECO_SLEW_BUFFER) $net_pattern $x $y $count $count $loads]
  puts $report "slew: $net, [llength $pins] pins behind eco_slew_$count at ($x, $y)"
  incr count
}
puts $patch "set ::eco_buffers $count"

# TIMING
# Slack below the variant's targets (0 ps unless set) is left to
# repair_timing in the ECO session.
set repair [expr { $setup < $::env(ECO_SETUP_TARGET_PS) || $hold < $::env(ECO_HOLD_TARGET_PS) }]
if { $repair } {
  puts $patch "set ::eco_repair_timing 1"
  puts $report "timing: repair_timing in the ECO"
}
close $patch
puts $report "ECO edits: $count slew buffers[expr { $repair ? {, timing repair} : {} }]"
close $report
