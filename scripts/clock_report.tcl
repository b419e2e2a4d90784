# CORNERS
set corners {ss tt ff}
set corner_libs [dict create \
  ss $::env(WC_NLDM_LIB_FILES) tt $::env(TC_NLDM_LIB_FILES) ff $::env(BC_NLDM_LIB_FILES)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [dict get $corner_libs $corner] $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
read_db $db_file
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/potoroo_dnr_func.sdc

# PARASITICS
# A routed database is extracted. Before routing the clock wires are
# estimated on M5, as the tree was built.
set routed 0
foreach net [$block getNets] {
  if { [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed } {
  # The timer sees the extraction only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/clock_$::env(CHECK_STAGE).spef
  write_spef $spef
  read_spef $spef
  set parasitics extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
# Path iterators see only what the timer has already computed.
sta::worst_slack_cmd max

# LIMITS
set clock core_clk
set max_insertion $::env(CLOCK_MAX_INSERTION_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set max_slew $::env(CLOCK_MAX_SLEW_PS)
set max_sram_offset $::env(CLOCK_MAX_SRAM_OFFSET_PS)

# SINKS
# Register and macro clock pins of the clock. Clock gates are part of the
# tree, not sinks.
set sinks {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if { ![string match ICG* [get_property [get_property $cell liberty_cell] name]] } {
    lappend sinks $pin
  }
}
if { [llength $sinks] == 0 } {
  error "No clock pins of $clock found."
}

# Rising arrival at a pin for one corner, in ps, late or early
proc corner_arrival { pin clock corner side } {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set found ""
  set paths [$vertex path_iterator rise $side]
  while { [$paths has_next] } {
    set path [$paths next]
    if { ![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> path_corner path_clock] } {
      continue
    }
    if { $path_corner != $corner || $path_clock != $clock } {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    set found [expr { $found == "" ? $time : ($side == "max" ? max($found, $time) : min($found, $time)) }]
  }
  $paths finish
  return $found
}

proc corner_slew { pin corner } {
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  set scenes [list [sta::find_scene $corner]]
  set worst 0.0
  foreach edge {rise fall} {
    set worst [expr { max($worst, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
  }
  return $worst
}

set report [open $::env(CHECK_REPORT) w]
set failures 0
puts $report "database $db_file"
puts $report "parasitics: $parasitics"
puts $report "clock $clock, [llength $sinks] register and macro clock pins"
puts $report "insertion is the late rising arrival at SS from the $clock pin"

# INSERTION AND SKEW AT SS
set arrivals {}
foreach pin $sinks {
  set arrival [corner_arrival $pin $clock ss max]
  if { $arrival == "" } {
    puts $report "FAIL [get_full_name $pin] has no $clock arrival at ss"
    incr failures
    continue
  }
  lappend arrivals [list [get_full_name $pin] $arrival]
}
set arrivals [lsort -real -index 1 $arrivals]
set times [lmap item $arrivals { lindex $item 1 }]
set latest [lindex $arrivals end]
set earliest [lindex $arrivals 0]
set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
set skew [expr { [lindex $latest 1] - [lindex $earliest 1] }]

puts $report ""
puts $report [format "%-10s %8s   %s" item ps pin]
puts $report [format "%-10s %8.1f   %s" max [lindex $latest 1] [lindex $latest 0]]
puts $report [format "%-10s %8.1f   %s" min [lindex $earliest 1] [lindex $earliest 0]]
puts $report [format "%-10s %8.1f" mean $mean]
puts $report [format "%-10s %8.1f" skew $skew]

puts $report ""
puts $report "SRAM clock pins at ss"
set sram_offset ""
foreach item $arrivals {
  lassign $item name arrival
  if { [string match *u_macro/clk $name] } {
    set offset [expr { $arrival - $mean }]
    puts $report [format "  %8.1f  %+7.1f from the mean  %s" $arrival $offset $name]
    if { $sram_offset == "" || abs($offset) > abs($sram_offset) } {
      set sram_offset $offset
    }
  }
}

puts $report ""
puts $report "latest pins at ss"
foreach item [lrange [lreverse $arrivals] 0 4] {
  puts $report [format "  %8.1f  %s" [lindex $item 1] [lindex $item 0]]
}
puts $report "earliest pins at ss"
foreach item [lrange $arrivals 0 4] {
  puts $report [format "  %8.1f  %s" [lindex $item 1] [lindex $item 0]]
}

# SLEW AT EVERY CORNER
puts $report ""
puts $report [format "%-6s %10s   %s" corner "slew ps" "worst pins"]
set corner_worst [dict create]
set corner_over [dict create]
foreach corner $corners {
  set slews {}
  foreach pin $sinks {
    lappend slews [list [get_full_name $pin] [corner_slew $pin $corner]]
  }
  set slews [lsort -real -decreasing -index 1 $slews]
  dict set corner_worst $corner [lindex $slews 0 1]
  set over 0
  foreach item $slews {
    if { [lindex $item 1] > $max_slew } {
      incr over
    }
  }
  dict set corner_over $corner $over
  foreach item [lrange $slews 0 2] {
    puts $report [format "%-6s %10.1f   %s" $corner [lindex $item 1] [lindex $item 0]]
  }
}

# VERDICT
proc verdict { report ok text } {
  upvar failures failures
  puts $report "[expr { $ok ? {pass} : {FAIL} }] $text"
  if { !$ok } {
    incr failures
  }
}
puts $report ""
verdict $report [expr { [lindex $latest 1] <= $max_insertion }] \
  [format "insertion %.1f ps at ss (limit %s)" [lindex $latest 1] $max_insertion]
verdict $report [expr { $skew <= $max_skew }] [format "skew %.1f ps at ss (limit %s)" $skew $max_skew]
if { $sram_offset == "" } {
  verdict $report 0 "no SRAM clock pin found"
} else {
  verdict $report [expr { abs($sram_offset) <= $max_sram_offset }] \
    [format "SRAM clock %+.1f ps from the mean at ss (limit %s)" $sram_offset $max_sram_offset]
}
verdict $report [expr { [dict get $corner_worst tt] <= $max_slew }] \
  [format "clock pin slew %.1f ps at tt (limit %s), %d pins over" [dict get $corner_worst tt] \
    $max_slew [dict get $corner_over tt]]
puts $report [expr { $failures == 0 ? "CHECK PASS" : "CHECK FAIL" }]
close $report
