# The views are written in func unless the session has set sdc_mode first.
if { ![info exists sdc_mode] } {
  set sdc_mode func
}
set sdc_dir [file dirname [file normalize [info script]]]
source $sdc_dir/clocks.tcl

# The timing views leave drivers and loads to the parent, so ports.tcl is
# read with set_driving_cell and set_load turned off. write_timing_model
# counts a port's driving cell into every arc and adds a port's load to its
# tables, and set_drive cannot undo a driving cell once it is set. The port
# delays stay, and the model ignores them.
foreach command { set_driving_cell set_load } {
  rename $command ${command}_kept
  proc $command { args } {}
}
source $sdc_dir/ports.tcl
foreach command { set_driving_cell set_load } {
  rename $command {}
  rename ${command}_kept $command
}

source $sdc_dir/crossings.tcl
