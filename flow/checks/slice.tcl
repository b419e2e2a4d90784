set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
read_db $db_file
source $::env(POTOROO_FLOW_DIR)/slice_report.tcl
