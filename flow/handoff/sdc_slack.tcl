# SLACK SUMMARY
# Rows of the constrained state of the session, in ps: the worst setup and
# hold slack, each port's worst slack, and the ports and endpoints that
# check_setup finds without a constraint.
proc worst_path_slack { side args } {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
  if { [llength $ends] == 0 } {
    return none
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

proc slack_rows {} {
  set rows {}
  foreach {kind side} { setup max hold min } {
    lappend rows [list worst $kind [worst_path_slack $side]]
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if { $name ni $clock_ports } {
      lappend rows [list port $name setup [worst_path_slack max -from $port]]
      lappend rows [list port $name hold [worst_path_slack min -from $port]]
    }
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    lappend rows [list port $name setup [worst_path_slack max -to $port]]
    lappend rows [list port $name hold [worst_path_slack min -to $port]]
  }

  # The arguments select no_input_delay, no_output_delay and
  # unconstrained_endpoints in turn.
  foreach {kind flags} {
    no_input_delay {1 0 0 0 0 0 0}
    no_output_delay {0 1 0 0 0 0 0}
    unconstrained {0 0 0 0 1 0 0}
  } {
    foreach error [sta::check_timing_cmd {*}$flags] {
      foreach object [lrange $error 1 end] {
        lappend rows [list $kind $object listed]
      }
    }
  }
  return $rows
}
