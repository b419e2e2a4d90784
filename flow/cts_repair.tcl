# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the mean clock arrival at the registers, which
# exists only now, so the flow SDC is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_wns
