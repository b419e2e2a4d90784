set sdc_mode shift
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/clocks.tcl
source $sdc_dir/ports.tcl
source $sdc_dir/crossings.tcl
