# instance, master, group, function, connections; written by flow/metal_eco.tcl
spare_g46_flop	SDFHx1_ASAP7_75t_R	g46	access_error register	CLK=clknet_1_1__leaf_ring_clk_regs QN=spare_g46_flop_scan_qn D=m1_access_error_d SE=net2676 SI=net2899
spare_g45_buf	BUFx4_ASAP7_75t_L	g45	BUFx4 for access_error, read data bit 4, read data bit 5	A=_00329_ Y=m1_buffer_expect_data_qn_out
spare_g46_buf	BUFx4_ASAP7_75t_L	g46	BUFx4 for access_error, read data bit 4, read data bit 5	A=_00016_ Y=m1_buffer_reg_address_qn_7_out
spare_g47_inv1	INVx1_ASAP7_75t_L	g47	INVx1 for read data bit 5	A=net48 Y=m1_n23
spare_g47_inv0	INVx1_ASAP7_75t_L	g47	INVx1 for read data bit 4, read data bit 5	A=_00330_ Y=m1_n24
spare_g29_inv1	INVx1_ASAP7_75t_L	g29	INVx1 for access_error, read data bit 5	A=_00177_ Y=m1_n25
spare_g38_inv0	INVx1_ASAP7_75t_L	g38	INVx1 for read data bit 4	A=u_ring_node.next_data\[4\] Y=m1_n26
spare_g30_inv0	INVx1_ASAP7_75t_L	g30	INVx1 for access_error	A=_00328_ Y=m1_n27
spare_g38_inv1	INVx1_ASAP7_75t_L	g38	INVx1 for access_error	A=_04319_ Y=m1_n28
spare_g46_inv0	INVx1_ASAP7_75t_L	g46	INVx1 for access_error	A=_00331_ Y=m1_n29
spare_g39_inv0	INVx1_ASAP7_75t_L	g39	INVx1 for access_error	A=spare_g46_flop_scan_qn Y=m1_n30
spare_g45_inv1	INVx1_ASAP7_75t_L	g45	INVx1 for access_error	A=_05771_ Y=m1_n31
spare_g37_inv1	INVx1_ASAP7_75t_L	g37	INVx1 for read data bit 5	A=u_ring_node.next_data\[5\] Y=m1_n32
spare_g47_nor1	NOR2x1_ASAP7_75t_L	g47	NOR2x1 for read data bit 5	A=m1_n23 B=m1_buffer_expect_data_qn_out Y=m1_n33
spare_g39_nand0	NAND2x1_ASAP7_75t_L	g39	NAND2x1 for read data bit 4	A=net48 B=m1_n24 Y=m1_n34
spare_g39_nor1	NOR2x1_ASAP7_75t_L	g39	NOR2x1 for read data bit 4	A=m1_buffer_expect_data_qn_out B=m1_n34 Y=m1_n35
spare_g47_nand0	NAND2x1_ASAP7_75t_L	g47	NAND2x1 for read data bit 5	A=m1_n24 B=m1_n33 Y=m1_n36
spare_g29_nand0	NAND2x1_ASAP7_75t_L	g29	NAND2x1 for access_error, read data bit 4	A=_00177_ B=_00019_ Y=m1_n37
spare_g45_inv0	INVx1_ASAP7_75t_L	g45	INVx1 for access_error	A=m1_n37 Y=m1_n38
spare_g44_nand1	NAND2x1_ASAP7_75t_L	g44	NAND2x1 for access_error, read data bit 4, read data bit 5	A=_00178_ B=_00018_ Y=m1_n39
spare_g44_inv1	INVx1_ASAP7_75t_L	g44	INVx1 for access_error, read data bit 4, read data bit 5	A=m1_n39 Y=m1_n40
spare_g46_nand0	NAND2x1_ASAP7_75t_L	g46	NAND2x1 for access_error, read data bit 4, read data bit 5	A=_00020_ B=_00017_ Y=m1_n41
spare_g43_nand0	NAND2x1_ASAP7_75t_L	g43	NAND2x1 for access_error, read data bit 4, read data bit 5	A=_00179_ B=m1_buffer_reg_address_qn_7_out Y=m1_n42
spare_g43_nor0	NOR2x1_ASAP7_75t_L	g43	NOR2x1 for access_error, read data bit 4, read data bit 5	A=m1_n41 B=m1_n42 Y=m1_n43
spare_g43_nand1	NAND2x1_ASAP7_75t_L	g43	NAND2x1 for access_error, read data bit 4, read data bit 5	A=m1_n40 B=m1_n43 Y=m1_n44
spare_g37_nor0	NOR2x1_ASAP7_75t_L	g37	NOR2x1 for access_error, read data bit 4	A=m1_n37 B=m1_n44 Y=m1_n45
spare_g39_nand1	NAND2x1_ASAP7_75t_L	g39	NAND2x1 for read data bit 4	A=m1_n35 B=m1_n45 Y=m1_n46
spare_g38_nand1	NAND2x1_ASAP7_75t_L	g38	NAND2x1 for read data bit 4	A=m1_n26 B=m1_n46 Y=m1_data_4_d
spare_g29_nand1	NAND2x1_ASAP7_75t_L	g29	NAND2x1 for access_error, read data bit 5	A=m1_n25 B=_00019_ Y=m1_n47
spare_g29_nor0	NOR2x1_ASAP7_75t_L	g29	NOR2x1 for access_error, read data bit 5	A=m1_n44 B=m1_n47 Y=m1_n48
spare_g30_nand0	NAND2x1_ASAP7_75t_L	g30	NAND2x1 for access_error	A=m1_buffer_expect_data_qn_out B=m1_n27 Y=m1_n49
spare_g38_nand0	NAND2x1_ASAP7_75t_L	g38	NAND2x1 for access_error	A=m1_n28 B=m1_n29 Y=m1_n50
spare_g38_nor1	NOR2x1_ASAP7_75t_L	g38	NOR2x1 for access_error	A=m1_n49 B=m1_n50 Y=m1_n51
spare_g30_nand1	NAND2x1_ASAP7_75t_L	g30	NAND2x1 for access_error	A=m1_n48 B=m1_n51 Y=m1_n52
spare_g37_nand1	NAND2x1_ASAP7_75t_L	g37	NAND2x1 for access_error	A=m1_n29 B=m1_n45 Y=m1_n53
spare_g45_nor0	NOR2x1_ASAP7_75t_L	g45	NOR2x1 for access_error	A=_00178_ B=m1_n38 Y=m1_n54
spare_g44_nor1	NOR2x1_ASAP7_75t_L	g44	NOR2x1 for access_error	A=m1_n41 B=m1_n54 Y=m1_n55
spare_g44_nor0	NOR2x1_ASAP7_75t_L	g44	NOR2x1 for access_error	A=_00018_ B=m1_n55 Y=m1_n56
spare_g29_nor1	NOR2x1_ASAP7_75t_L	g29	NOR2x1 for access_error	A=_00177_ B=_00019_ Y=m1_n57
spare_g44_nand0	NAND2x1_ASAP7_75t_L	g44	NAND2x1 for access_error	A=_00179_ B=m1_n39 Y=m1_n58
spare_g37_nor1	NOR2x1_ASAP7_75t_L	g37	NOR2x1 for access_error	A=m1_n39 B=m1_n57 Y=m1_n59
spare_g36_nor1	NOR2x1_ASAP7_75t_L	g36	NOR2x1 for access_error	A=m1_n41 B=m1_n59 Y=m1_n60
spare_g36_nand0	NAND2x1_ASAP7_75t_L	g36	NAND2x1 for access_error	A=m1_n58 B=m1_n60 Y=m1_n61
spare_g36_nand1	NAND2x1_ASAP7_75t_L	g36	NAND2x1 for access_error	A=m1_buffer_reg_address_qn_7_out B=m1_n61 Y=m1_n62
spare_g36_nor0	NOR2x1_ASAP7_75t_L	g36	NOR2x1 for access_error	A=m1_n56 B=m1_n62 Y=m1_n63
spare_g37_nand0	NAND2x1_ASAP7_75t_L	g37	NAND2x1 for access_error	A=m1_n53 B=m1_n63 Y=m1_n64
spare_g46_nand1	NAND2x1_ASAP7_75t_L	g46	NAND2x1 for access_error	A=_00330_ B=_00331_ Y=m1_n65
spare_g46_inv1	INVx1_ASAP7_75t_L	g46	INVx1 for access_error	A=m1_n65 Y=m1_n66
spare_g46_nor1	NOR2x1_ASAP7_75t_L	g46	NOR2x1 for access_error	A=m1_n49 B=m1_n66 Y=m1_n67
spare_g38_aoi22	AOI22x1_ASAP7_75t_L	g38	AOI22x1 for access_error	A1=m1_n30 A2=m1_n52 B1=m1_n64 B2=m1_n67 Y=m1_n68
spare_g46_nor0	NOR2x1_ASAP7_75t_L	g46	NOR2x1 for access_error	A=m1_n31 B=m1_n68 Y=m1_access_error_d
spare_g39_nor0	NOR2x1_ASAP7_75t_L	g39	NOR2x1 for read data bit 5	A=spare_g46_flop_scan_qn B=m1_n36 Y=m1_n69
spare_g22_nand0	NAND2x1_ASAP7_75t_L	g22	NAND2x1 for read data bit 5	A=m1_n48 B=m1_n69 Y=m1_n70
spare_g21_nand1	NAND2x1_ASAP7_75t_L	g21	NAND2x1 for read data bit 5	A=m1_n32 B=m1_n70 Y=m1_data_5_d
