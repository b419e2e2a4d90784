set corner $::env(HANDOFF_CORNER)
set sdc_mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_CHECK_DIR)

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Clocks and case analysis as the views were written. Uncertainty and
# derates are taken out, since write_timing_model leaves both out of the
# model.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/clocks.tcl
set_clock_uncertainty 0 [all_clocks]
unset_timing_derate
source $::env(PROJECT_DIR)/flow/handoff/check_ports.tcl

set table [open $out/block_${sdc_mode}_$corner.tsv w]
foreach arc [port_arcs $check_ports] {
  puts $table [join $arc \t]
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
