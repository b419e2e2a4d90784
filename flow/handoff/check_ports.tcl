# PORT ARCS
# Each checked port starts or ends at the clock edge on its clock port, with
# no driver and the loads of the sign-off SDC, so that the block and its
# model see the same boundary. The scan ports are checked in shift, where
# scan_en is free and their arcs are written: the first and last chain of
# each clock in the chain table.
if { $sdc_mode == "shift" } {
  source $::env(PROJECT_DIR)/constraints/scan_chains.tcl
  set check_ports {}
  foreach clock { core_clk ring_clk } {
    set chains [lsearch -all -exact [scan_chain_clocks] $clock]
    set chains [lsort -unique -integer [list [lindex $chains 0] [lindex $chains end]]]
    set inputs [lmap chain $chains { string cat "scan_in\[$chain\]" }]
    if { $clock == "core_clk" } {
      lappend inputs scan_en
    }
    lappend check_ports $clock input $inputs $clock output [lmap chain $chains { string cat "scan_out\[$chain\]" }]
  }
} else {
  set check_ports {
    core_clk input  {s_axis_tdata[0] s_axis_tdata[63] s_axis_tvalid m_axis_tready}
    core_clk output {m_axis_tdata[0] m_axis_tdata[47] m_axis_tvalid s_axis_tready}
    ring_clk input  {ring_in_data[0] ring_in_data[15] ring_in_valid}
    ring_clk output {ring_out_data[0] ring_out_data[15] ring_out_valid}
    core_clk reset  {core_rst_n}
    ring_clk reset  {ring_rst_n}
  }
}

set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_* ring_out_*} -filter "direction == output"]
foreach {clock direction ports} $check_ports {
  if { $direction == "output" } {
    set_output_delay 0 -clock $clock [get_ports $ports]
  } else {
    set_input_delay 0 -clock $clock [get_ports $ports]
  }
}

# Arc values in ps: setup and hold requirement at an input, latest and
# earliest clock to output at an output. A reset pin reaches only the D pin
# of its synchronizer's first stage, so it has a setup arc and, with the
# hold side a false path in the views' SDC, no hold arc.
proc port_arcs { ports_list } {
  set arcs {}
  foreach {clock direction ports} $ports_list {
    set period [get_property [get_clocks $clock] period]
    foreach port $ports {
      if { $direction == "input" } {
        set setup [worst_slack_from $port max]
        set hold [worst_slack_from $port min]
        lappend arcs [list $port setup [expr { $period - $setup }]] [list $port hold [expr { -$hold }]]
      } elseif { $direction == "reset" } {
        set setup [worst_slack_from $port max]
        lappend arcs [list $port setup [expr { $period - $setup }]]
      } else {
        set late [worst_slack_to $port max]
        set early [worst_slack_to $port min]
        lappend arcs [list $port clk_to_out_max [expr { $period - $late }]] [list $port clk_to_out_min $early]
      }
    }
  }
  return $arcs
}

proc worst_slack_from { port side } {
  worst_slack_of [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
}

proc worst_slack_to { port side } {
  worst_slack_of [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
}

proc worst_slack_of { ends } {
  if { [llength $ends] == 0 } {
    error "no timed path"
  }
  return [get_property [lindex $ends 0] slack]
}
