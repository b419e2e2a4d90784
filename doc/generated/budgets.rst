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
core_clk  276.1  211.2  175.3
ring_clk  167.0  124.1  100.3
========  =====  =====  =====

Reference registers (-reference_pin) chosen by at_mean_arrival:

- core_clk, SS: ``u_line_buffer.gen_pixel[5].u_stage.gen_group[0].group_q[2]$_DFF_P_/CLK``
- core_clk, TT: ``u_line_buffer.gen_pixel[6].u_stage.gen_group[1].group_q[45]$_DFF_P_/CLK``
- core_clk, FF: ``u_phase.u_cordic_f1.gen_pair[3].u_stage.gen_group[0].group_q[17]$_DFF_P_/CLK``
- ring_clk, SS: ``u_config.shadow_height[4]$_SDFFE_PP1P_/CLK``
- ring_clk, TT: ``u_config.shadow_height[5]$_SDFFE_PP1P_/CLK``
- ring_clk, FF: ``u_config.shadow_scale[6]$_SDFFE_PP1P_/CLK``
