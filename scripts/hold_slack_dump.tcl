# HOLD SLACK BY ENDPOINT
# The flow's own estimate at FF: placement parasitics, clock wires on M5 and
# the func SDC, as the tree stage repairs hold. One line an endpoint, in ps.
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/potoroo_dnr_func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sta::worst_slack_cmd min

set out [open $::env(CHECK_REPORT) w]
set count 0
foreach pin [concat [all_registers -data_pins] [get_pins -quiet u_line_buffer.*u_macro/*]] {
  if { [get_property $pin direction] != "input" } {
    continue
  }
  set slack [get_property $pin slack_min]
  if { $slack == "INF" || $slack > 1e20 } {
    continue
  }
  puts $out "[get_full_name $pin]\t$slack"
  incr count
}
close $out
if { $count == 0 } {
  error "No endpoint has a hold slack."
}
