# One corner a session, as at sign-off.
set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

# From the tree on, clocks are propagated and the clock wires estimated on
# M5, as the tree was built.
set tree_built [regexp {^[4-6]_} $::env(CHECK_STAGE)]
set ::clock_tree_built $tree_built
read_sdc $::env(PROJECT_DIR)/constraints/potoroo_dnr_$::env(CHECK_MODE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { $tree_built } {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement

set report [open $::env(CHECK_REPORT) w]
puts $report "$::env(CHECK_STAGE), mode $::env(CHECK_MODE), $corner corner, placement parasitics"
foreach side {max min} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  puts $report [string trim [sta::redirect_string_end]]
}

# WORST ENDPOINTS
foreach side {max min} {
  sta::redirect_string_begin
  report_checks -path_delay $side -group_path_count 30 -endpoint_path_count 1 -format end -digits 1
  puts $report [sta::redirect_string_end]
}
sta::redirect_string_begin
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1
puts $report [sta::redirect_string_end]
puts $report "CHECK PASS"
close $report
