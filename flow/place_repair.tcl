# TIMING REPAIR
# Setup and hold are repaired at both corners before the tree, so that the
# SRAM inputs' hold buffers and the scan links' delays find room while the
# placement is still open.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Cells added since the grid was built still have open supply pins.
global_connect

# SLICE REGISTERS
source $::env(POTOROO_FLOW_DIR)/slice_report.tcl

write_def $::env(RESULTS_DIR)/3_place.def
