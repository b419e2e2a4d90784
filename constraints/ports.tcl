source /opt/signoff/sdc.tcl

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {m_axis_* ring_out_*}]

# BUDGETS
# Delays outside the block in ps, as {max min}, counted from the mean clock
# arrival at the registers.
if { $sdc_mode == "shift" } {
  set core_input {4000 0}
  set core_output {5000 0}
  set ring_input {4000 0}
  set ring_output {5000 0}
} else {
  set core_input {400 0}
  set core_output {500 0}
  set ring_input {10000 0}
  set ring_output {10000 0}
}
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

proc port_delay { direction edge budget ports } {
  lassign $budget max min
  set_${direction}_delay {*}$edge -max $max $ports
  set_${direction}_delay {*}$edge -min $min $ports
}

# STREAM INPUT
port_delay input $core_edge $core_input [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tuser s_axis_tlast}]
port_delay output $core_edge $core_output [get_ports s_axis_tready]

# STREAM OUTPUT
port_delay input $core_edge $core_input [get_ports m_axis_tready]
port_delay output $core_edge $core_output [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tuser m_axis_tlast}]

# RING
port_delay input $ring_edge $ring_input [get_ports {ring_in_valid ring_in_data[*]}]
port_delay output $ring_edge $ring_output [get_ports {ring_out_valid ring_out_data[*]}]

# RESETS
# Asynchronous pins: the delay only gives the path a start, and its bound
# is the set_max_delay in crossings.tcl.
port_delay input $core_edge {0 0} [get_ports core_rst_n]
port_delay input $ring_edge {0 0} [get_ports ring_rst_n]

# SCAN
# Each chain's ends take the budget of its own clock's ports.
source $sdc_dir/scan_chains.tcl
port_delay input $core_edge $core_input [get_ports [scan_chain_ports in core_clk]]
port_delay output $core_edge $core_output [get_ports [scan_chain_ports out core_clk]]
port_delay input $ring_edge $ring_input [get_ports [scan_chain_ports in ring_clk]]
port_delay output $ring_edge $ring_output [get_ports [scan_chain_ports out ring_clk]]

# SCAN ENABLE
if { $sdc_mode == "shift" } {
  port_delay input $core_edge $core_input [get_ports scan_en]
} elseif { $sdc_mode == "flow" } {
  # scan_en is held low in func and changes only between shift and capture,
  # with the 10 ns shift period between changes. The flow times it as shift
  # mode does, 4 ns into that period: the launch edge moves back nine core
  # cycles for setup, and hold stays at the launch edge, so every scan link
  # still gets hold repair. Both counts are in core_clk cycles (-start), so
  # the ring_clk endpoints get the same 10 ns.
  port_delay input $core_edge {4000 0} [get_ports scan_en]
  set_multicycle_path 10 -setup -start -from [get_ports scan_en]
  set_multicycle_path 9 -hold -start -from [get_ports scan_en]
}
