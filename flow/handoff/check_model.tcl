set corner $::env(HANDOFF_CORNER)
set sdc_mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_CHECK_DIR)
set name [expr { $sdc_mode == "func" ? "potoroo_dnr_$corner" : "potoroo_dnr_${sdc_mode}_$corner" }]

read_liberty -max $::env(HANDOFF_DIR)/lib/$name.lib
read_liberty -min $::env(HANDOFF_DIR)/lib/${name}_early.lib
read_verilog $out/wrapper.v
link_design handoff_top

# Same clocks as the block, ideal at the ports and propagated through the
# model's clock tree arcs. The session adds no derate: the model's setup and
# hold arcs carry the block's own.
if { $sdc_mode == "shift" } {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  create_clock -name ring_clk -period 20000 [get_ports ring_clk]
  set_case_analysis 0 [get_ports scan_en]
}
set_propagated_clock [all_clocks]
source $::env(PROJECT_DIR)/flow/handoff/check_ports.tcl

# COMPARISON
# An arc agrees within 1% of the block's value or 1 ps, whichever is larger.
set block [dict create]
set file [open $out/block_${sdc_mode}_$corner.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port kind value
  dict set block $port,$kind $value
}
close $file

set report [open $out/timing_${sdc_mode}_$corner.txt w]
set misses 0
set rows 0
foreach arc [port_arcs $check_ports] {
  lassign $arc port kind model
  if { ![dict exists $block $port,$kind] } {
    error "$port $kind has no block value"
  }
  set value [dict get $block $port,$kind]
  set difference [expr { $model - $value }]
  set limit [expr { max(1.0, 0.01 * abs($value)) }]
  set verdict [expr { abs($difference) <= $limit ? "ok" : "MISS" }]
  if { $verdict != "ok" } {
    incr misses
  }
  incr rows
  puts $report [format "%-4s %-5s %-18s %-15s %9.1f %9.1f %7.1f %5.1f  %s" \
    [string toupper $corner] $sdc_mode $port $kind $value $model $difference $limit $verdict]
}
if { $rows != [dict size $block] } {
  error "[dict size $block] block arcs, $rows model arcs"
}

# RESETS
# Neither reset reaches an asynchronous pin, so there is no recovery or
# removal arc to compare. The model's arc kinds are listed with the pin that
# the block's path ends at.
set file [open $::env(HANDOFF_DIR)/lib/$name.lib]
set text [read $file]
close $file
set file [open $out/reset_${sdc_mode}_$corner.tsv]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] port endpoint
  if { ![regexp "pin\\(\"$port\"\\) \\{(.*?)\\n    \\}" $text -> group] } {
    error "$port is not in $name.lib"
  }
  set kinds [lsort -unique [regexp -all -inline {timing_type : \w+} $group]]
  set kinds [lmap kind $kinds { lindex $kind end }]
  puts $report [format "%-4s %-5s %-18s %s" [string toupper $corner] $sdc_mode $port \
    "no recovery or removal arc: model has [join $kinds {, }], block path ends at $endpoint"]
}
close $file

puts $report "[string toupper $corner] $sdc_mode: $rows arcs, $misses misses"
close $report
