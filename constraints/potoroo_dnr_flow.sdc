set sdc_mode flow
# The flow reads a copy of this file from its results folder, so the shared
# files are found through the flow's PROJECT_DIR.
set sdc_dir [file join $::env(PROJECT_DIR) constraints]
source $sdc_dir/clocks.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/crossings.tcl
