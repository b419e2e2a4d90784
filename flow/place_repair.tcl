# TIMING REPAIR
# Setup and hold are repaired at both corners before the tree, so that the
# SRAM inputs' hold buffers and the scan links' delays find room while the
# placement is still open.
estimate_parasitics -placement

# The tree will clock the SRAMs early (cts_repair.tcl), so the ideal clock
# reaches them early here too, and their input hold is repaired for it.
source $::env(POTOROO_FLOW_DIR)/hold_margin.tcl
set sram_clock_pins [get_pins u_line_buffer.*.u_macro/clk]
set_clock_latency [expr { -$::env(SRAM_CLOCK_ADVANCE_PS) }] $sram_clock_pins
set class_pins [set_hold_classes $::env(HOLD_MARGIN_PS)]

repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -verbose

# The tree stage sets both again on the propagated clock.
unset_clock_latency $sram_clock_pins
unset_clock_uncertainty -hold $class_pins
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Cells added since the grid was built still have open supply pins.
global_connect

# SLICE REGISTERS
source $::env(POTOROO_FLOW_DIR)/slice_report.tcl

write_def $::env(RESULTS_DIR)/3_place.def
