set folder [lindex $argv 0]
set corners { ss tt ff }

foreach corner $corners {
  set file [open $folder/arrival_$corner.tsv]
  foreach line [split [string trim [read $file]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      arrival {
        lassign $fields - clock - mean reference
        set arrival($clock,$corner) $mean
        set chosen($clock,$corner) $reference
      }
      budget {
        lassign $fields - group max min
        set budget($group) [list $max $min]
      }
    }
  }
  close $file
}

proc table { out rows } {
  set widths {}
  foreach cell [lindex $rows 0] {
    lappend widths 0
  }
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

set out [open $folder/budgets.rst w]

# PORT BUDGETS
puts $out "Port budgets in func mode, in ps outside the block, counted from the"
puts $out "clock's mean arrival at its registers."
puts $out ""
# The scan ports of each clock come from the chain table, as runs of chains.
source $::env(PROJECT_DIR)/constraints/scan_chains.tcl
proc scan_ports { direction clock } {
  set runs {}
  set chain 0
  foreach chain_clock [scan_chain_clocks] {
    if { $chain_clock == $clock } {
      if { [llength $runs] && [lindex $runs end 1] == $chain - 1 } {
        lset runs end 1 $chain
      } else {
        lappend runs [list $chain $chain]
      }
    }
    incr chain
  }
  return [join [lmap run $runs {
    lassign $run first last
    expr { $first == $last ? "scan_${direction}\[$first\]" : "scan_${direction}\[$first:$last\]" }
  }] ", "]
}
set groups [list \
  core_input "s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast, m_axis_tready, [scan_ports in core_clk]" core_clk \
  core_output "s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, [scan_ports out core_clk]" core_clk \
  ring_input "ring_in_valid, ring_in_data, [scan_ports in ring_clk]" ring_clk \
  ring_output "ring_out_valid, ring_out_data, [scan_ports out ring_clk]" ring_clk]
set rows [list {ports clock max min}]
foreach {group ports clock} $groups {
  lappend rows [list $ports $clock {*}$budget($group)]
}
table $out $rows
puts $out ""

# MEAN CLOCK ARRIVAL
puts $out "Mean clock arrival at the registers in ps, from the clock port, on the"
puts $out "extracted layout with the sign-off SDC."
puts $out ""
set rows [list {clock SS TT FF}]
foreach clock { core_clk ring_clk } {
  lappend rows [list $clock {*}[lmap corner $corners { set arrival($clock,$corner) }]]
}
table $out $rows
puts $out ""
puts $out "Reference registers (-reference_pin) chosen by at_mean_arrival:"
puts $out ""
foreach clock { core_clk ring_clk } {
  foreach corner $corners {
    puts $out "- $clock, [string toupper $corner]: ``$chosen($clock,$corner)``"
  }
}
close $out
