# CORE CLOCK
if { $sdc_mode == "shift" } {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  set_clock_uncertainty -setup 300 [get_clocks core_clk]
} else {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]
}
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# RING CLOCK
if { $sdc_mode == "shift" } {
  create_clock -name ring_clk -period 10000 [get_ports ring_clk]
  set_clock_uncertainty -setup 300 [get_clocks ring_clk]
} else {
  create_clock -name ring_clk -period 20000 [get_ports ring_clk]
  set_clock_uncertainty -setup 600 [get_clocks ring_clk]
}
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if { [info exists ::clock_tree_built] && $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

# SCAN ENABLE
if { $sdc_mode == "func" } {
  # scan_en is held low in func, where only the functional paths count. The
  # flow leaves it free, so that hold is repaired on every scan link and the
  # clock gates' test enables are timed, and shift times it at 100 MHz.
  set_case_analysis 0 [get_ports scan_en]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have only a typical view, so their delays take 10% each way.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
