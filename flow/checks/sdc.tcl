source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set db_file [expr { [info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb" }]
read_db $db_file
set sdc $::env(PROJECT_DIR)/constraints/potoroo_dnr_$::env(CHECK_MODE).sdc

# Everything between the markers is read by flow.mk: a warning or error
# there fails the check.
puts "SDC CHECK BEGIN $sdc"
read_sdc $sdc
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
puts "SDC CHECK END"

set report [open $::env(CHECK_REPORT) w]
puts $report "database $db_file"
puts $report "constraints $sdc"
puts $report "CHECK PASS"
close $report
