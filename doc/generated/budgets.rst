Port budgets in func mode, in ps outside the block, counted from the
clock's mean arrival at its registers.

======================================================================================  ========  =====  ===
ports                                                                                   clock     max    min
======================================================================================  ========  =====  ===
s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast, m_axis_tready, scan_in[0:13]   core_clk  400    0
s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, scan_out[0:13]  core_clk  500    0
ring_in_valid, ring_in_data, scan_in[14:15]                                             ring_clk  10000  0
ring_out_valid, ring_out_data, scan_out[14:15]                                          ring_clk  10000  0
======================================================================================  ========  =====  ===

Mean clock arrival at the registers in ps, from the clock port, on the
extracted layout with the sign-off SDC.

========  =====  =====  =====
clock     SS     TT     FF
========  =====  =====  =====
core_clk  276.8  210.0  173.4
ring_clk  169.1  125.5  101.4
========  =====  =====  =====

Reference registers (-reference_pin) chosen by at_mean_arrival:

- core_clk, SS: ``u_window_f1.gen_delay[14].u_stage.gen_group[1].group_q[48]$_DFF_P_/CLK``
- core_clk, TT: ``u_window.u_right.gen_group[0].group_q[1]$_DFF_P_/CLK``
- core_clk, FF: ``u_slice_f1.u_stage16.gen_group[6].group_q[208]$_DFF_P_/CLK``
- ring_clk, SS: ``u_ring_node.read_packet$_DFFE_PP_/CLK``
- ring_clk, TT: ``u_config.gen_spatial[0].entries[20]$_SDFFE_PP0P_/CLK``
- ring_clk, FF: ``u_config.gen_transfer[3].bits[21]$_DFF_P_/CLK``
