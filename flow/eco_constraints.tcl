# PORT REFERENCES
# The port delays count from reference registers that the tree stage picked
# on its placement estimate. Read again here, on the extraction, they are
# the registers at the routed mean arrival, as sign-off picks them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# HOLD CLASSES
# A pin's own hold uncertainty also replaces its clock's setup uncertainty,
# which then reads 0 there. The class pins get their clock's func setup
# uncertainty back (clocks.tcl), so that the port capture registers and the
# SRAMs are timed for setup as sign-off times them.
source $::env(POTOROO_FLOW_DIR)/hold_margin.tcl
source $::env(POTOROO_FLOW_DIR)/clock_domain.tcl
set class_pins [set_hold_classes $::env(HOLD_SLACK_MARGIN)]
foreach pin $class_pins {
  set clock [clock_port [sta::sta_to_db_pin $pin]]
  set_clock_uncertainty -setup [expr { $clock == "ring_clk" ? 600 : 30 }] $pin
}
