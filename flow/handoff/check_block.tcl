set corner $::env(HANDOFF_CORNER)
set sdc_mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_CHECK_DIR)

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Clocks, case analysis, derates and the crossing bounds as the views were
# written, without uncertainty, which the model leaves out. The setup and
# hold arcs are taken with the derates, which the models carry, and the clock
# to output arcs without them, since the parent derates those.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/clocks.tcl
source $::env(PROJECT_DIR)/constraints/crossings.tcl
set_clock_uncertainty 0 [all_clocks]
source $::env(PROJECT_DIR)/flow/handoff/check_ports.tcl

set derated [port_arcs $check_ports]
unset_timing_derate
set table [open $out/block_${sdc_mode}_$corner.tsv w]
foreach arc $derated underated_arc [port_arcs $check_ports] {
  if { [lrange $arc 0 1] != [lrange $underated_arc 0 1] } {
    error "arcs out of step: $arc, $underated_arc"
  }
  puts $table [join [expr { [lindex $arc 1] in {setup hold} ? $arc : $underated_arc }] \t]
}
close $table

# The pin at which each reset's latest path ends, for the report.
set table [open $out/reset_${sdc_mode}_$corner.tsv w]
foreach {clock direction ports} $check_ports {
  if { $direction == "reset" } {
    foreach port $ports {
      set end [lindex [find_timing_paths -from [get_ports $port] -path_delay max -sort_by_slack] 0]
      puts $table [join [list $port [get_full_name [get_property $end endpoint]]] \t]
    }
  }
}
close $table

# WRAPPER NETLIST
# The model is read under a top that passes every signal port through.
set directions [dict create]
set bits [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set bit {}
  regexp {^(.*)\[(\d+)\]$} [$bterm getName] -> name bit
  dict set directions $name [string tolower [$bterm getIoType]]
  dict lappend bits $name {*}$bit
}
set names [lsort [dict keys $directions]]
set wrapper [open $out/wrapper.v w]
puts $wrapper "module handoff_top ([join $names {, }]);"
foreach name $names {
  set range ""
  if { [llength [dict get $bits $name]] } {
    set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:0\] "
  }
  puts $wrapper "  [dict get $directions $name] $range$name;"
}
puts $wrapper "  potoroo_dnr u_block ([join [lmap name $names { string cat .$name ($name) }] {, }]);"
puts $wrapper "endmodule"
close $wrapper
