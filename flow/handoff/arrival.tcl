set corner $::env(HANDOFF_CORNER)

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The SDC is sourced rather than read, so that its budget variables stay
# visible here.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/potoroo_dnr_func.sdc

set table [open $::env(HANDOFF_DIR)/sdc/arrival_$corner.tsv w]
foreach clock { core_clk ring_clk } {
  set reference [lindex [array names ::clock_arrival::chosen $clock,*] 0]
  puts $table [join [list arrival $clock $corner [format %.1f [mean_clock_arrival $clock]] \
    [lindex [split $reference ,] 1]] \t]
}
foreach group { core_input core_output ring_input ring_output } {
  puts $table [join [list budget $group {*}[set $group]] \t]
}
close $table

# CLOCK PINS
# Late and early arrival at every register, from which sdc.tcl picks the one
# reference register that follows the mean at all corners.
file mkdir $::env(HANDOFF_DIR)/work
set table [open $::env(HANDOFF_DIR)/work/clock_pins_$corner.tsv w]
foreach clock { core_clk ring_clk } {
  foreach pin [all_registers -clock $clock -clock_pins] {
    puts $table [join [list $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]] \t]
  }
}
close $table
