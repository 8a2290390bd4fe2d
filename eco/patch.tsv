instance	cell	pin	net	part
spare_c036_nand2_0	NAND2x1_ASAP7_75t_R	A	_024150_	RX0 residual formed saturated, low
spare_c036_nand2_0	NAND2x1_ASAP7_75t_R	B	net1712	RX0 residual formed saturated, low
spare_c036_nand2_0	NAND2x1_ASAP7_75t_R	Y	eco_saturation_event_n_0	RX0 residual formed saturated, low
spare_c023_buf_0	BUFx2_ASAP7_75t_R	A	_039345_	RX1 residual saturation, carried to the monitors
spare_c023_buf_0	BUFx2_ASAP7_75t_R	Y	eco_residual_saturated_1	RX1 residual saturation, carried to the monitors
spare_c072_nand2_0	NAND2x1_ASAP7_75t_R	A	eco_residual_saturated_1	RX1 residual formed saturated, low
spare_c072_nand2_0	NAND2x1_ASAP7_75t_R	B	_027946_	RX1 residual formed saturated, low
spare_c072_nand2_0	NAND2x1_ASAP7_75t_R	Y	eco_saturation_event_n_1	RX1 residual formed saturated, low
spare_c083_nand2_0	NAND2x1_ASAP7_75t_R	A	_074631_	BR_STATUS written, low
spare_c083_nand2_0	NAND2x1_ASAP7_75t_R	B	_080939_	BR_STATUS written, low
spare_c083_nand2_0	NAND2x1_ASAP7_75t_R	Y	eco_status_write_n	BR_STATUS written, low
spare_c083_nor2_0	NOR2x1_ASAP7_75t_R	A	eco_status_write_n	BR_STATUS written with bit 6 at 1
spare_c083_nor2_0	NOR2x1_ASAP7_75t_R	B	_042343_	BR_STATUS written with bit 6 at 1
spare_c083_nor2_0	NOR2x1_ASAP7_75t_R	Y	eco_clear_write	BR_STATUS written with bit 6 at 1
spare_c083_inv_0	INVx1_ASAP7_75t_R	A	eco_clear_write	BR_STATUS written with bit 6 at 1, low
spare_c083_inv_0	INVx1_ASAP7_75t_R	Y	eco_clear_write_n	BR_STATUS written with bit 6 at 1, low
spare_c083_nor2_1	NOR2x1_ASAP7_75t_R	A	eco_clear_write_n	RX0 flag clear
spare_c083_nor2_1	NOR2x1_ASAP7_75t_R	B	_042546_	RX0 flag clear
spare_c083_nor2_1	NOR2x1_ASAP7_75t_R	Y	eco_saturated_clear_0	RX0 flag clear
spare_c083_nand2_1	NAND2x1_ASAP7_75t_R	A	eco_clear_write	RX1 flag clear, low
spare_c083_nand2_1	NAND2x1_ASAP7_75t_R	B	_042546_	RX1 flag clear, low
spare_c083_nand2_1	NAND2x1_ASAP7_75t_R	Y	eco_saturated_clear_n_1	RX1 flag clear, low
spare_c083_inv_1	INVx1_ASAP7_75t_R	A	eco_saturated_clear_n_1	RX1 flag clear
spare_c083_inv_1	INVx1_ASAP7_75t_R	Y	eco_saturated_clear_1	RX1 flag clear
spare_c072_oai22_0	OAI22x1_ASAP7_75t_R	A1	eco_saturated_n_0	RX0 flag set or kept
spare_c072_oai22_0	OAI22x1_ASAP7_75t_R	A2	eco_saturated_clear_0	RX0 flag set or kept
spare_c072_oai22_0	OAI22x1_ASAP7_75t_R	B1	eco_saturation_event_n_0	RX0 flag set or kept
spare_c072_oai22_0	OAI22x1_ASAP7_75t_R	B2	eco_saturation_event_n_0	RX0 flag set or kept
spare_c072_oai22_0	OAI22x1_ASAP7_75t_R	Y	eco_saturated_kept_0	RX0 flag set or kept
spare_c072_inv_0	INVx1_ASAP7_75t_R	A	eco_saturated_kept_0	RX0 flag set or kept, low
spare_c072_inv_0	INVx1_ASAP7_75t_R	Y	eco_saturated_kept_n_0	RX0 flag set or kept, low
spare_c072_nor2_0	NOR2x1_ASAP7_75t_R	A	_013961_	RX0 flag next state with core reset
spare_c072_nor2_0	NOR2x1_ASAP7_75t_R	B	eco_saturated_kept_n_0	RX0 flag next state with core reset
spare_c072_nor2_0	NOR2x1_ASAP7_75t_R	Y	eco_saturated_next_0	RX0 flag next state with core reset
spare_c072_flop_0	SDFHx1_ASAP7_75t_R	D	eco_saturated_next_0	RX0 flag register, gen_branch[0].u_monitor.saturated
spare_c072_flop_0	SDFHx1_ASAP7_75t_R	CLK	clknet_leaf_278_clk	RX0 flag register, gen_branch[0].u_monitor.saturated
spare_c072_flop_0	SDFHx1_ASAP7_75t_R	SE	net6856	RX0 flag register, gen_branch[0].u_monitor.saturated
spare_c072_flop_0	SDFHx1_ASAP7_75t_R	SI	net39173	RX0 flag register, gen_branch[0].u_monitor.saturated
spare_c072_flop_0	SDFHx1_ASAP7_75t_R	QN	eco_saturated_n_0	RX0 flag register, gen_branch[0].u_monitor.saturated
\gen_branch[0].u_monitor.trip_count[4]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_R	SI	eco_saturated_n_0	scan chain after the RX0 flag register
spare_c073_oai22_0	OAI22x1_ASAP7_75t_R	A1	eco_saturated_n_1	RX1 flag set or kept
spare_c073_oai22_0	OAI22x1_ASAP7_75t_R	A2	eco_saturated_clear_1	RX1 flag set or kept
spare_c073_oai22_0	OAI22x1_ASAP7_75t_R	B1	eco_saturation_event_n_1	RX1 flag set or kept
spare_c073_oai22_0	OAI22x1_ASAP7_75t_R	B2	eco_saturation_event_n_1	RX1 flag set or kept
spare_c073_oai22_0	OAI22x1_ASAP7_75t_R	Y	eco_saturated_kept_1	RX1 flag set or kept
spare_c073_inv_0	INVx1_ASAP7_75t_R	A	eco_saturated_kept_1	RX1 flag set or kept, low
spare_c073_inv_0	INVx1_ASAP7_75t_R	Y	eco_saturated_kept_n_1	RX1 flag set or kept, low
spare_c073_nor2_0	NOR2x1_ASAP7_75t_R	A	net7094	RX1 flag next state with core reset
spare_c073_nor2_0	NOR2x1_ASAP7_75t_R	B	eco_saturated_kept_n_1	RX1 flag next state with core reset
spare_c073_nor2_0	NOR2x1_ASAP7_75t_R	Y	eco_saturated_next_1	RX1 flag next state with core reset
spare_c073_flop_0	SDFHx1_ASAP7_75t_R	D	eco_saturated_next_1	RX1 flag register, gen_branch[1].u_monitor.saturated
spare_c073_flop_0	SDFHx1_ASAP7_75t_R	CLK	clknet_leaf_271_clk	RX1 flag register, gen_branch[1].u_monitor.saturated
spare_c073_flop_0	SDFHx1_ASAP7_75t_R	SE	net6799	RX1 flag register, gen_branch[1].u_monitor.saturated
spare_c073_flop_0	SDFHx1_ASAP7_75t_R	SI	net39831	RX1 flag register, gen_branch[1].u_monitor.saturated
spare_c073_flop_0	SDFHx1_ASAP7_75t_R	QN	eco_saturated_n_1	RX1 flag register, gen_branch[1].u_monitor.saturated
\gen_branch[1].u_monitor.last_complete[1]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_R	SI	eco_saturated_n_1	scan chain after the RX1 flag register
spare_c078_oai22_0	OAI22x1_ASAP7_75t_R	A1	_088586_	flag of the addressed branch
spare_c078_oai22_0	OAI22x1_ASAP7_75t_R	A2	eco_saturated_n_0	flag of the addressed branch
spare_c078_oai22_0	OAI22x1_ASAP7_75t_R	B1	_088594_	flag of the addressed branch
spare_c078_oai22_0	OAI22x1_ASAP7_75t_R	B2	eco_saturated_n_1	flag of the addressed branch
spare_c078_oai22_0	OAI22x1_ASAP7_75t_R	Y	eco_status_saturated	flag of the addressed branch
spare_c072_nand2_1	NAND2x1_ASAP7_75t_R	A	_080940_	BR_STATUS bit 6 read, low
spare_c072_nand2_1	NAND2x1_ASAP7_75t_R	B	eco_status_saturated	BR_STATUS bit 6 read, low
spare_c072_nand2_1	NAND2x1_ASAP7_75t_R	Y	eco_status_saturated_n	BR_STATUS bit 6 read, low
spare_c078_nand2_0	NAND2x1_ASAP7_75t_R	A	_093899_	read data bit 6 next state
spare_c078_nand2_0	NAND2x1_ASAP7_75t_R	B	eco_status_saturated_n	read data bit 6 next state
spare_c078_nand2_0	NAND2x1_ASAP7_75t_R	Y	eco_read_data_next_6	read data bit 6 next state
\u_regs.host_read_data[6]$_SDFFE_PP0P_	SDFHx1_ASAP7_75t_R	D	eco_read_data_next_6	read data bit 6 takes the flag
