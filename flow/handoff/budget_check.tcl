# PORT BUDGETS AT THE MODEL'S PINS
# The block as the top-level owner reads it: one cell of its Liberty model
# (late and early) under a top whose ports carry the block's port names, in
# a bare sta session with the kit's Liberty of the corner for the driving
# cells. The plain SDC of the mode is read with its port budgets counted from
# the times at which the block's own timing starts and ends them, as numbers.
# Every port that has a budget must be timed on setup and on hold. No slack
# may be negative, nor more than 1 ps above the block's own slack.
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

# BLOCK SLACKS
# The block's own slack on the same budgets, with the project SDC and its
# derates on the routed block (sdc_block.tcl, run by the check before this
# session), and the late and early clock arrival of the reference register
# that each clock's port delays count from there.
set block_table $out/sdc_block_${mode}_$corner.tsv
if { ![file exists $block_table] } {
  error "$block_table is missing: the block's own slacks are needed"
}
set block [dict create]
set references [dict create]
set file [open $block_table]
foreach line [split [string trim [read $file]] \n] {
  set fields [split $line \t]
  switch [lindex $fields 0] {
    port {
      lassign $fields - port side value
      if { $value != "none" && ![string is double -strict $value] } {
        error "$block_table: unreadable line: $line"
      }
      dict set block $port,$side $value
    }
    reference {
      lassign $fields - clock pin late early
      if { ![string is double -strict $late] || ![string is double -strict $early] } {
        error "$block_table: unreadable line: $line"
      }
      dict set references $clock [list $late $early]
    }
  }
}
close $file
foreach clock { core_clk ring_clk } {
  if { ![dict exists $references $clock] } {
    error "$block_table has no reference register of $clock"
  }
}

# PLAIN SDC AT THE PINS
# Port delays lose their -reference_pin and are counted, as numbers, from
# the reference register's arrival in the block's own timing: a maximum
# input delay from the late arrival and a minimum one from the early, and
# the other way round for an output's capture edge. The budgets then stand
# where the block's sign-off puts them, with its on-chip variation of the
# reference clock, and the comparison below sees the model alone. Commands
# that name a pin inside the block cannot stand at the top and are left out
# and counted: the crossing bounds and hold false paths to the
# synchronizers, whose ports the model already times. The ports named by a
# hold false path keep no hold check.
set sdc $views/sdc/potoroo_dnr_$mode.sdc
source $::env(PROJECT_DIR)/flow/handoff/sdc_commands.tcl
set kept {}
set moved 0
set left_out [dict create]
set hold_free {}
set budgeted [dict create]
set port_clocks [dict create]
foreach words [sdc_commands $sdc] {
  regexp {^(\S+)} $words -> first
  if { $first in {set_input_delay set_output_delay} } {
    if { ![regexp {^(\S+) (\S+) -clock \[get_clocks \{(\w+)\}\](.*?) -reference_pin \[get_pins \{[^{}]+\}\] \[get_ports \{([^{}]+)\}\]$} \
      $words -> first value clock flags port] } {
      error "$sdc: port delay not in the written form: $words"
    }
    set sides [regexp -all -inline -- {-max|-min} $flags]
    if { ![llength $sides] } {
      set sides {-max -min}
    }
    set flags [string trim [regsub -all -- {\s*-(max|min)\M} $flags {}]]
    lassign [dict get $references $clock] late early
    foreach side $sides {
      if { $first == "set_input_delay" } {
        set shifted [expr { $value + ($side == "-max" ? $late : $early) }]
      } else {
        set shifted [expr { $value - ($side == "-max" ? $early : $late) }]
      }
      lappend kept "$first [format %.4f $shifted] -clock \[get_clocks {$clock}\] $side $flags \[get_ports {$port}\]"
    }
    dict set budgeted $port [expr { $first == "set_input_delay" ? "input" : "output" }]
    if { [dict exists $port_clocks $port] && [dict get $port_clocks $port] != $clock } {
      error "$sdc: $port has delays of [dict get $port_clocks $port] and $clock"
    }
    dict set port_clocks $port $clock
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
set arrivals [join [lmap clock { core_clk ring_clk } {
  string cat "$clock " [join [lmap time [dict get $references $clock] { format %.1f $time }] /] " ps"
}] ", "]
set moved_sdc $out/budget_${mode}_$corner.sdc
set file [open $moved_sdc w]
puts $file "# Written by flow/handoff/budget_check.tcl from $sdc: port budgets from the reference"
puts $file "# registers' late and early clock arrival at [string toupper $corner] in the block's own timing ($arrivals)."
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
# A group is a kind of port on one clock. The first pattern that matches a
# port names its kind. A scan port's clock is that of its chain in the chain
# table, and the plain SDC must time it on that clock.
set kinds {
  {s_axis inputs}      {^s_axis_t(data|valid|user|last)(\[\d+\])?$}
  {s_axis_tready}      {^s_axis_tready$}
  {m_axis_tready}      {^m_axis_tready$}
  {m_axis outputs}     {^m_axis_t(data|valid|user|last)(\[\d+\])?$}
  {ring_in}            {^ring_in_(data\[\d+\]|valid)$}
  {ring_out}           {^ring_out_(data\[\d+\]|valid)$}
  {core_rst_n}         {^core_rst_n$}
  {ring_rst_n}         {^ring_rst_n$}
  {scan_in}            {^scan_in\[\d+\]$}
  {scan_out}           {^scan_out\[\d+\]$}
  {scan_en}            {^scan_en$}
}
source $::env(PROJECT_DIR)/constraints/scan_chains.tcl
set chain_clocks [scan_chain_clocks]

set misses 0
set miss_lines {}
proc miss { text } {
  incr ::misses
  lappend ::miss_lines "  MISS: $text"
}

proc kind_of { port } {
  foreach {kind pattern} $::kinds {
    if { [regexp $pattern $port] } {
      return $kind
    }
  }
  error "port $port is of no known kind"
}

set group_of [dict create]
dict for {port clock} $port_clocks {
  if { [regexp {^scan_(in|out)\[(\d+)\]$} $port -> - chain] } {
    if { $chain >= [llength $chain_clocks] } {
      error "$port has no chain in the chain table"
    }
    set chain_clock [lindex $chain_clocks $chain]
    if { $chain_clock != $clock } {
      miss "$port is on $chain_clock in the chain table, on $clock in the plain SDC"
      set clock $chain_clock
    }
  }
  dict set group_of $port [list [kind_of $port] $clock]
}

proc worst_slack { side args } {
  set ends [find_timing_paths {*}$args -path_delay $side -sort_by_slack]
  if { [llength $ends] == 0 } {
    return none
  }
  return [get_property [lindex $ends 0] slack]
}

# SLACKS
# Every port is judged on its own: its slack at the model's pins may not be
# negative, nor more than 1 ps above the block's own slack.
set limit 1.0
set rows {}
dict for {port direction} $budgeted {
  foreach {side path} { setup max hold min } {
    set model [worst_slack $path {*}[expr { $direction == "input" ? "-from" : "-to" }] [get_ports $port]]
    set own [expr { [dict exists $block $port,$side] ? [dict get $block $port,$side] : "missing" }]
    if { $model == "none" && $own == "none" && $side == "hold" && $port in $hold_free } {
      continue
    }
    if { $model == "none" } {
      miss "$port $side not timed in $mode at [string toupper $corner]"
      continue
    }
    if { ![string is double -strict $own] } {
      miss "$port $side has no block slack in $mode at [string toupper $corner] (block table: $own)"
      continue
    }
    set difference [expr { $model - $own }]
    if { $model < 0 } {
      miss "negative budget slack on $port in $mode at [string toupper $corner] ($side [format %.1f $model] ps)"
    }
    if { $difference > $limit } {
      miss "optimistic model on $port in $mode at [string toupper $corner] ($side: model [format %.1f $model] ps,\
        block [format %.1f $own] ps, [format %+.1f $difference] ps, limit [format %.0f $limit] ps)"
    }
    lappend rows [list $port $side $model $own $difference]
  }
}

# REPORT
set report [open $out/budget_${mode}_$corner.txt w]
set table [open $out/budget_${mode}_$corner.tsv w]
puts $report "$label: budgets from the reference registers' late/early arrival, $arrivals;\
  $moved port delays moved, [join [lmap {command count} $left_out { string cat "$count $command" }] {, }] left out"
foreach {kind pattern} $kinds {
  foreach clock [lsort -unique [lmap group [dict values $group_of] { lindex $group 1 }]] {
    set members {}
    dict for {port group} $group_of {
      if { $group == [list $kind $clock] } {
        lappend members $port
      }
    }
    if { ![llength $members] } {
      continue
    }
    foreach side { setup hold } {
      set group_rows {}
      foreach row $rows {
        if { [lindex $row 1] == $side && [lindex $row 0] in $members } {
          lappend group_rows $row
        }
      }
      if { ![llength $group_rows] } {
        puts $report [format "%-4s %-5s %-15s %-8s %4d %-5s %9s %-18s %7s %-18s" [string toupper $corner] $mode \
          $kind $clock [llength $members] $side - "not timed" - -]
        puts $table [join [list $corner $mode $kind $clock [llength $members] $side - - - - -] \t]
        continue
      }
      lassign [lindex [lsort -real -index 2 $group_rows] 0] worst_port - worst_slack worst_own
      lassign [lindex [lsort -real -decreasing -index 4 $group_rows] 0] over_port - - - over
      puts $report [format "%-4s %-5s %-15s %-8s %4d %-5s %9.1f %-18s %+7.1f %-18s" [string toupper $corner] $mode \
        $kind $clock [llength $members] $side $worst_slack $worst_port $over $over_port]
      puts $table [join [list $corner $mode $kind $clock [llength $members] $side [format %.1f $worst_slack] \
        $worst_port [format %.1f $worst_own] [format %.1f $over] $over_port] \t]
    }
  }
}
foreach line $miss_lines {
  puts $report $line
}
if { [llength $hold_free] } {
  puts $report "  no hold check, by the SDC's hold false path: [join [lsort $hold_free] {, }]"
}
puts $report "$label: [dict size $budgeted] ports, [llength $rows] slacks, $misses misses"
close $report
close $table
