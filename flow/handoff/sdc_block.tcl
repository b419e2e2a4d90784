set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The project SDC as sign-off reads it, with its own reference registers for
# this corner.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/potoroo_dnr_$mode.sdc
source $::env(PROJECT_DIR)/flow/handoff/sdc_slack.tcl

set table [open $::env(HANDOFF_CHECK_DIR)/sdc_block_${mode}_$corner.tsv w]
foreach row [slack_rows] {
  puts $table [join $row \t]
}

# The late and early clock arrival of each reference register, which the
# port delays count from here. The budget part counts from the same times.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin_name
  set pin [get_pins $pin_name]
  if { [llength $pin] != 1 } {
    error "reference register $pin_name: [llength $pin] pins"
  }
  puts $table [join [list reference $clock $pin_name [format %.3f [get_property $pin arrival_max_rise]] \
    [format %.3f [get_property $pin arrival_min_rise]]] \t]
}
close $table
