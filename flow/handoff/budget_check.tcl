# PORT BUDGETS AT THE MODEL'S PINS
# The block as the top-level owner reads it: one cell of its Liberty model
# (late and early) under a top whose ports carry the block's port names, in
# a bare sta session with the kit's Liberty of the corner for the driving
# cells. The plain SDC of the mode is read with its port budgets moved from
# the reference register to the corner's mean clock arrival, as a number
# (sdc/arrival_<corner>.tsv), so that each budget stands at the block's pin
# where the integration notes give it. Every port that has a budget must be
# timed on setup and on hold, and no slack may be negative.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_CHECK_DIR)
set views $::env(HANDOFF_DIR)
set name [expr { $mode == "func" ? "potoroo_dnr_$corner" : "potoroo_dnr_${mode}_$corner" }]
set label "[string toupper $corner] $mode"

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_liberty -max $views/lib/$name.lib
read_liberty -min $views/lib/${name}_early.lib

# WRAPPER
# Written from the port declarations of the hand-off netlist.
# Only the lines up to the first wire or assign are read.
set file [open $views/verilog/potoroo_dnr.v]
set header ""
while { [gets $file line] >= 0 && ![regexp {^\s*(wire|assign)\s} $line] } {
  append header $line \n
}
close $file
if { ![regexp {module\s+potoroo_dnr\s*\(([^)]*)\)\s*;(.*)$} $header -> ports body] } {
  error "no potoroo_dnr module header in the hand-off netlist"
}
set declarations {}
set names {}
foreach {match direction range port} [regexp -all -inline {(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $body] {
  lappend declarations "  $direction $range $port;"
  lappend names $port
}
if { [llength $names] == 0 || [llength $names] != [llength [split [string trim $ports] ,]] } {
  error "[llength $names] port declarations for [llength [split [string trim $ports] ,]] ports"
}
file mkdir $out
set wrapper [open $out/budget_wrapper.v w]
puts $wrapper "module budget_top ([join $names {, }]);"
puts $wrapper [join $declarations \n]
puts $wrapper "  potoroo_dnr u_block ([join [lmap port $names { string cat .$port ($port) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog $out/budget_wrapper.v
link_design budget_top

# MEAN ARRIVAL
set means [dict create]
set file [open $views/sdc/arrival_$corner.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] kind clock row_corner value
  if { $kind == "arrival" } {
    if { $row_corner != $corner || ![string is double -strict $value] } {
      error "arrival_$corner.tsv: unreadable line: $line"
    }
    dict set means $clock $value
  }
}
close $file
foreach clock { core_clk ring_clk } {
  if { ![dict exists $means $clock] } {
    error "arrival_$corner.tsv has no mean $clock arrival"
  }
}

# PLAIN SDC AT THE PINS
# Port delays lose their -reference_pin and are counted from the mean
# arrival of their clock instead, as a number. Commands that name a pin inside the block cannot stand at the top
# and are left out and counted: the crossing bounds and hold false paths to
# the synchronizers, whose ports the model already times as the views' SDC
# left them. The ports named by a hold false path keep no hold check.
set sdc $views/sdc/potoroo_dnr_$mode.sdc
source $::env(PROJECT_DIR)/flow/handoff/sdc_commands.tcl
set kept {}
set moved 0
set left_out [dict create]
set hold_free {}
set budgeted [dict create]
foreach words [sdc_commands $sdc] {
  regexp {^(\S+)} $words -> first
  if { $first in {set_input_delay set_output_delay} } {
    if { ![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\w+)\}\](.*?) -reference_pin \[get_pins \{[^{}]+\}\] \[get_ports \{([^{}]+)\}\]$} \
      $words -> first value clock flags port] } {
      error "$sdc: port delay not in the written form: $words"
    }
    # An input's data leaves the mean arrival later by its budget; an
    # output's budget is counted back from the capture edge at the mean.
    set value [expr { $first == "set_input_delay" ? $value + [dict get $means $clock] : $value - [dict get $means $clock] }]
    lappend kept "$first [format %.4f $value] -clock \[get_clocks {$clock}\]$flags \[get_ports {$port}\]"
    dict set budgeted $port [expr { $first == "set_input_delay" ? "input" : "output" }]
    incr moved
    continue
  }
  # The top here is the wrapper, not the block.
  if { $first == "current_design" } {
    dict incr left_out $first
    continue
  }
  if { [regexp {\[get_pins } $words] } {
    dict incr left_out $first
    if { $first == "set_false_path" && [regexp {^set_false_path -hold\s*\\?\s*-from \[get_ports \{([^{}]+)\}\]} $words -> port] } {
      lappend hold_free $port
    }
    continue
  }
  lappend kept $words
}
if { $moved == 0 } {
  error "$sdc has no port delay"
}
set moved_sdc $out/budget_${mode}_$corner.sdc
set file [open $moved_sdc w]
puts $file "# Written by flow/handoff/budget_check.tcl from $sdc: port budgets from the mean"
puts $file "# clock arrival at [string toupper $corner] (core_clk [dict get $means core_clk] ps, ring_clk [dict get $means ring_clk] ps)."
puts $file [join $kept \n]
close $file

# Every message of read_sdc counts, warnings included.
sta::redirect_string_begin
set failed [catch { read_sdc $moved_sdc } error]
set messages [sta::redirect_string_end]
if { $failed } {
  error "read_sdc $moved_sdc: $error"
}
set message_lines [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
if { [llength $message_lines] } {
  error "read_sdc $moved_sdc: [join $message_lines {; }]"
}

# PORT GROUPS
# Checked in this order; the first pattern that matches a port names its group.
set groups {
  {s_axis inputs}      {^s_axis_t(data|valid|user|last)(\[\d+\])?$}
  {s_axis_tready}      {^s_axis_tready$}
  {m_axis_tready}      {^m_axis_tready$}
  {m_axis outputs}     {^m_axis_t(data|valid|user|last)(\[\d+\])?$}
  {ring_in}            {^ring_in_(data\[\d+\]|valid)$}
  {ring_out}           {^ring_out_(data\[\d+\]|valid)$}
  {core_rst_n}         {^core_rst_n$}
  {ring_rst_n}         {^ring_rst_n$}
  {scan_in 0-14}       {^scan_in\[([0-9]|1[0-4])\]$}
  {scan_in 15}         {^scan_in\[15\]$}
  {scan_out 0-14}      {^scan_out\[([0-9]|1[0-4])\]$}
  {scan_out 15}        {^scan_out\[15\]$}
  {scan_en}            {^scan_en$}
}
proc group_of { port } {
  foreach {group pattern} $::groups {
    if { [regexp $pattern $port] } {
      return $group
    }
  }
  error "port $port is in no group"
}

proc worst_slack { side args } {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
  if { [llength $ends] == 0 } {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

# SLACKS
set rows [dict create]
set members [dict create]
set misses 0
set untimed {}
dict for {port direction} $budgeted {
  set group [group_of $port]
  foreach {kind side} { setup max hold min } {
    if { $kind == "hold" && $port in $hold_free } {
      continue
    }
    set slack [worst_slack $side {*}[expr { $direction == "input" ? "-from" : "-to" }] [get_ports $port]]
    if { $slack == "none" } {
      lappend untimed "$port $kind"
      continue
    }
    set key [list $group $kind]
    if { ![dict exists $rows $key] || $slack < [lindex [dict get $rows $key] 0] } {
      dict set rows $key [list $slack $port]
    }
  }
  dict lappend members $group $port
}

# The block's own slack on the same budgets, with the project SDC and its
# derates on the routed block, where the sdc part has written it in this
# check: shown beside the model's, not judged here.
set block [dict create]
set block_table $out/sdc_block_${mode}_$corner.tsv
if { [file exists $block_table] } {
  set file [open $block_table]
  foreach line [split [string trim [read $file]] \n] {
    lassign [split $line \t] kind port side value
    if { $kind == "port" && [string is double -strict $value] && [dict exists $budgeted $port] } {
      set key [list [group_of $port] $side]
      if { ![dict exists $block $key] || $value < [dict get $block $key] } {
        dict set block $key $value
      }
    }
  }
  close $file
}

set report [open $out/budget_${mode}_$corner.txt w]
set table [open $out/budget_${mode}_$corner.tsv w]
puts $report "$label: budgets from the mean arrival, core_clk [dict get $means core_clk] ps, ring_clk [dict get $means ring_clk] ps;\
  $moved port delays moved, [join [lmap {command count} $left_out { string cat "$count $command" }] {, }] left out"
if { ![dict size $block] } {
  puts $report "  no block slacks in this check (the sdc part writes them): the block column shows -"
}
foreach {group pattern} $groups {
  if { ![dict exists $members $group] } {
    continue
  }
  set cells {}
  set verdict ok
  foreach kind { setup hold } {
    set block_slack [expr { [dict exists $block [list $group $kind]] ? [format %.1f [dict get $block [list $group $kind]]] : "-" }]
    if { [dict exists $rows [list $group $kind]] } {
      lassign [dict get $rows [list $group $kind]] slack port
      lappend cells [format "%9.1f %9s %-18s" $slack $block_slack $port]
      puts $table [join [list $corner $mode $group [llength [dict get $members $group]] $kind \
        [format %.1f $slack] $block_slack $port] \t]
      if { $slack < 0 } {
        set verdict MISS
      }
    } else {
      lappend cells [format "%9s %9s %-18s" - $block_slack "not timed"]
      puts $table [join [list $corner $mode $group [llength [dict get $members $group]] $kind - $block_slack -] \t]
    }
  }
  puts $report [format "%-4s %-5s %-15s %4d %s %s  %s" [string toupper $corner] $mode $group \
    [llength [dict get $members $group]] {*}$cells $verdict]
  if { $verdict != "ok" } {
    incr misses
    puts $report "  MISS: negative budget slack on $group in $mode at [string toupper $corner]"
  }
}
foreach item $untimed {
  incr misses
  puts $report "  MISS: $item not timed in $mode at [string toupper $corner]"
}
if { [llength $hold_free] } {
  puts $report "  no hold check, by the SDC's hold false path: [join [lsort $hold_free] {, }]"
}
puts $report "$label: [dict size $budgeted] ports, $misses misses"
close $report
close $table
