# FLOW SDC ON THE SWAPPED NETLIST
# The scan swap rebuilds every flop, and the timer drops the pins of the
# destroyed instances from the exceptions. The stage's SDC is therefore
# written again from the flow SDC read on the swapped netlist.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SDC_STAGE).odb
read_sdc $::env(FLOW_SDC)
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(SDC_STAGE).sdc
