Port budgets in func mode, in ps outside the block, counted from the
clock's mean arrival at its registers.

======================================================================================  ========  =====  ===
ports                                                                                   clock     max    min
======================================================================================  ========  =====  ===
s_axis_tvalid, s_axis_tdata, s_axis_tuser, s_axis_tlast, m_axis_tready, scan_in[0:14]   core_clk  400    0
s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast, scan_out[0:14]  core_clk  500    0
ring_in_valid, ring_in_data, scan_in[15]                                                ring_clk  10000  0
ring_out_valid, ring_out_data, scan_out[15]                                             ring_clk  10000  0
======================================================================================  ========  =====  ===

Mean clock arrival at the registers in ps, from the clock port, on the
extracted layout with the sign-off SDC.

========  =====  =====  =====
clock     SS     TT     FF
========  =====  =====  =====
core_clk  273.2  212.1  178.6
ring_clk  165.5  123.2  99.6
========  =====  =====  =====

Reference registers (-reference_pin) chosen by at_mean_arrival:

- core_clk, SS: ``u_stream_out.u_skid_1.gen_group[1].group_q[49]$_DFF_P_/CLK``
- core_clk, TT: ``u_slice_f1.u_stage15.gen_group[0].group_q[12]$_DFF_P_/CLK``
- core_clk, FF: ``u_stream_out.u_skid_1.gen_group[1].group_q[36]$_DFF_P_/CLK``
- ring_clk, SS: ``u_config.gen_transfer[8].bits[16]$_DFF_P_/CLK``
- ring_clk, TT: ``u_config.gen_transfer[8].bits[19]$_DFF_P_/CLK``
- ring_clk, FF: ``u_config.shadow_scale[1]$_SDFFE_PP1P_/CLK``
