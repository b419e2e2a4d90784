set corner $::env(HANDOFF_CORNER)
set sdc_mode $::env(HANDOFF_MODE)
set name [expr { $sdc_mode == "func" ? "potoroo_dnr_$corner" : "potoroo_dnr_${sdc_mode}_$corner" }]

foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Clocks, derates and exceptions as the project SDC gives them. The port
# delays and drivers are left out, as in the model, and so is the
# uncertainty, which the parent adds.
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/constraints/clocks.tcl
source $::env(PROJECT_DIR)/constraints/crossings.tcl
set_clock_uncertainty 0 [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_ports {}
foreach port [all_inputs] {
  if { [get_full_name $port] ni $clock_ports } {
    lappend data_ports $port
  }
}

# CONSTRAINTS
# Each input starts at its clock's edge at the clock port, once for each
# clock, and only the checks of that clock are kept. A setup value is the
# period less the slack and a hold value the negated slack, as
# write_timing_model defines them. An end under a path delay (the resets'
# crossing bound) is marked, since the model does not know the bound.
proc constraint_rows { derate data_transition clock_transition } {
  set_input_transition $data_transition $::data_ports
  set_input_transition $clock_transition [get_ports $::clock_ports]
  set rows {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $::data_ports
    foreach port $::data_ports {
      foreach {kind side} { setup max hold min } {
        foreach edge { rise fall } {
          foreach end [find_timing_paths -${edge}_from $port -path_delay $side -sort_by_slack] {
            if { [get_name [get_property $end endpoint_clock]] != $clock_name } {
              continue
            }
            set slack [get_property $end slack]
            set value [expr { $kind == "setup" ? $period - $slack : -$slack }]
            lappend rows [list [get_full_name $port] $clock_name $kind $edge $derate $data_transition \
              $clock_transition [format %.5f $value] [expr { [$end is_path_delay] ? "bound" : "check" }]]
          }
        }
      }
    }
    unset_input_delay -clock $clock $::data_ports
  }
  return $rows
}

# The driver's slew at a data port changes the first stage behind it, and
# the slew at the clock port the first buffers of the tree, each by up to
# 20 ps at SS. The values are taken at every data transition with an ideal
# clock edge and at every clock transition with an ideal data edge. The two
# paths meet only at the flip-flop, whose own check sees the leaf slew, so
# liberty.tcl adds the two changes.
set rows {}
foreach transition { 0 5 10 20 40 80 160 320 } {
  lappend rows {*}[constraint_rows derated $transition 0]
}
foreach transition { 10 20 40 80 160 } {
  lappend rows {*}[constraint_rows derated 0 $transition]
}
unset_timing_derate
lappend rows {*}[constraint_rows underated 0 0]

file mkdir $::env(HANDOFF_DIR)/work
set table [open $::env(HANDOFF_DIR)/work/constraints_$name.tsv w]
foreach row $rows {
  puts $table [join $row \t]
}
close $table
