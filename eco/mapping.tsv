instance	pin	net	role
spare_41_nor2	A	_07436_	detect: previous column's bit 5 and no fe_first
spare_41_nor2	B	u_hist_path.u_ingress.in_first	detect: previous column's bit 5 and no fe_first
spare_41_nor2	Y	eco_overrun_top_not_first	detect: previous column's bit 5 and no fe_first
spare_41_nand2	A	eco_overrun_top_not_first	detect: previous column 63 and no fe_first, inverted
spare_41_nand2	B	_07424_	detect: previous column 63 and no fe_first, inverted
spare_41_nand2	Y	eco_overrun_at_63_n	detect: previous column 63 and no fe_first, inverted
spare_41_ao21	A1	eco_overrun_at_63_n	detect, inverted: not at 63 or no accepted column
spare_41_ao21	B1	_01263_	detect, inverted: not at 63 or no accepted column
spare_41_ao21	X	eco_overrun_event_n	detect, inverted: not at 63 or no accepted column
spare_40_mux2	S	eco_overrun_event_n	u_shot_overrun_sync.src_toggle next state
spare_40_mux2	A0	eco_overrun_toggle_n	u_shot_overrun_sync.src_toggle next state
spare_40_mux2	A1	spare_40_flop0_q	u_shot_overrun_sync.src_toggle next state
spare_40_mux2	X	eco_overrun_toggle_next	u_shot_overrun_sync.src_toggle next state
spare_40_flop0	D	eco_overrun_toggle_next	u_shot_overrun_sync.src_toggle
spare_40_flop0	RESET_B	net6466	u_shot_overrun_sync.src_toggle
spare_40_inv0	A	spare_40_flop0_q	u_shot_overrun_sync.src_toggle, inverted
spare_40_inv0	Y	eco_overrun_toggle_n	u_shot_overrun_sync.src_toggle, inverted
spare_39_flop0	D	spare_40_flop0_q	u_shot_overrun_sync.u_toggle_sync.stage1
spare_39_flop0	RESET_B	net2737	u_shot_overrun_sync.u_toggle_sync.stage1
spare_39_flop1	D	spare_39_flop0_q	u_shot_overrun_sync.u_toggle_sync.stage2
spare_39_flop1	RESET_B	net2737	u_shot_overrun_sync.u_toggle_sync.stage2
spare_39_flop1	Q_N	eco_overrun_stage2_n	u_shot_overrun_sync.u_toggle_sync.stage2
spare_35_flop0	D	spare_39_flop1_q	u_shot_overrun_sync.dst_toggle_last
spare_35_flop0	RESET_B	net2737	u_shot_overrun_sync.dst_toggle_last
spare_35_mux2	S	spare_35_flop0_q	u_shot_overrun_sync.dst_pulse
spare_35_mux2	A0	spare_39_flop1_q	u_shot_overrun_sync.dst_pulse
spare_35_mux2	A1	eco_overrun_stage2_n	u_shot_overrun_sync.dst_pulse
spare_35_mux2	X	eco_overrun_pulse	u_shot_overrun_sync.dst_pulse
spare_68_nand2	A	_00779_	IRQ_STATUS[4] write-1 clear, inverted
spare_68_nand2	B	net6507	IRQ_STATUS[4] write-1 clear, inverted
spare_68_nand2	Y	eco_overrun_clear_n	IRQ_STATUS[4] write-1 clear, inverted
spare_68_ao21	A1	spare_68_flop0_q	IRQ_STATUS[4] next state
spare_68_ao21	A2	eco_overrun_clear_n	IRQ_STATUS[4] next state
spare_68_ao21	B1	eco_overrun_pulse	IRQ_STATUS[4] next state
spare_68_ao21	X	eco_irq_status4_next	IRQ_STATUS[4] next state
spare_68_flop0	D	eco_irq_status4_next	u_ahb_regs.irq_status[4]
spare_68_flop0	RESET_B	net2806	u_ahb_regs.irq_status[4]
spare_34_mux2	S	_09046_	IRQ_ENABLE[4] next state
spare_34_mux2	A0	spare_34_flop0_q	IRQ_ENABLE[4] next state
spare_34_mux2	A1	net6507	IRQ_ENABLE[4] next state
spare_34_mux2	X	eco_irq_enable4_next	IRQ_ENABLE[4] next state
spare_34_flop0	D	eco_irq_enable4_next	u_ahb_regs.irq_enable[4]
spare_34_flop0	RESET_B	net2807	u_ahb_regs.irq_enable[4]
spare_39_ao21	A1	spare_68_flop0_q	ctl_irq next state with bit 4
spare_39_ao21	A2	spare_34_flop0_q	ctl_irq next state with bit 4
spare_39_ao21	B1	_15224_	ctl_irq next state with bit 4
spare_39_ao21	X	eco_irq_next	ctl_irq next state with bit 4
u_ahb_regs.ctl_irq$_DFF_PP0_	D	eco_irq_next	u_ahb_regs.ctl_irq
spare_35_ao21	A1	_00729_	read data bit 4: IRQ_ENABLE[4]
spare_35_ao21	A2	spare_34_flop0_q	read data bit 4: IRQ_ENABLE[4]
spare_35_ao21	B1	net6993	read data bit 4: IRQ_ENABLE[4]
spare_35_ao21	X	eco_read4_enable	read data bit 4: IRQ_ENABLE[4]
spare_69_ao21	A1	_00739_	read data bit 4: IRQ_STATUS[4]
spare_69_ao21	A2	spare_68_flop0_q	read data bit 4: IRQ_STATUS[4]
spare_69_ao21	B1	eco_read4_enable	read data bit 4: IRQ_STATUS[4]
spare_69_ao21	X	eco_read4_status	read data bit 4: IRQ_STATUS[4]
spare_68_mux2	S	net2759	read data bit 4: zero outside a read
spare_68_mux2	A0	eco_read4_status	read data bit 4: zero outside a read
spare_68_mux2	A1	net6993	read data bit 4: zero outside a read
spare_68_mux2	X	eco_read4	read data bit 4: zero outside a read
output6993	A	eco_read4	ahb_hrdata[4] output buffer
spare_68_nor2	A	net5553	read data bit 8: ID read
spare_68_nor2	B	net2759	read data bit 8: ID read
spare_68_nor2	Y	eco_read_id	read data bit 8: ID read
spare_34_ao21	A1	eco_read_id	read data bit 8: ID version 0x03
spare_34_ao21	B1	net6997	read data bit 8: ID version 0x03
spare_34_ao21	X	eco_read8	read data bit 8: ID version 0x03
output6997	A	eco_read8	ahb_hrdata[8] output buffer
