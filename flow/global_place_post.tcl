# Spares first, so that their flip-flops join the chains.
source $::env(POTOROO_FLOW_DIR)/spares.tcl
source $::env(POTOROO_FLOW_DIR)/scan_stitch.tcl
