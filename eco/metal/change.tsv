# Change of release 2.1 in release 2.0's spare cells: each line connects one spare, or moves one pin of a
# released cell. Signals with @ are nets of release 2.0; the others are new nets.
# kind	instance	connections	function
flop	spare_39_flop_0	CLK=@clknet_leaf_14_clk_ring D=metal_ctrl_halt_d SE=@net580 SI=@_0726_ QN=u_ring_node.ctrl_halt_on_exhaust_n	ctrl_halt_on_exhaust (clk_ring)
flop	spare_39_flop_1	CLK=@clknet_leaf_14_clk_ring D=metal_held_halt_d SE=@net580 SI=u_ring_node.ctrl_halt_on_exhaust_n QN=u_ring_node.held_halt_on_exhaust_n	held_halt_on_exhaust (clk_ring)
gate	spare_39_inverter_0	A=@net2983 Y=metal_in_data2_n	in_data[2] inverted
gate	spare_39_ao_0	A1=@u_ring_node._1639_ A2=metal_in_data2_n B1=@u_ring_node._1640_ B2=u_ring_node.ctrl_halt_on_exhaust_n Y=metal_ctrl_next_n	CTRL write or hold, inverted
gate	spare_39_nor_0	A=@net2579 B=metal_ctrl_next_n Y=metal_ctrl_halt_d	ring reset
gate	spare_40_ao_0	A1=@u_ring_node._1058_ A2=u_ring_node.ctrl_halt_on_exhaust_n B1=@u_ring_node._1065_ B2=u_ring_node.held_halt_on_exhaust_n Y=metal_held_next_n	copy on send or hold, inverted
gate	spare_39_nor_1	A=@net2579 B=metal_held_next_n Y=metal_held_halt_d	ring reset
gate	spare_40_nand_0	A=@u_ring_node._1244_ B=@u_ring_node._0504_ Y=metal_read_ctrl_n	read of CTRL
gate	spare_40_nor_0	A=metal_read_ctrl_n B=u_ring_node.ctrl_halt_on_exhaust_n Y=metal_read_halt	CTRL bit 2 read
gate	spare_38_nor_0	A=@u_ring_node._1242_ B=metal_read_halt Y=metal_out2_n	ring_out_data[2] with bit 2
gate	spare_38_inverter_0	A=metal_out2_n Y=metal_out2_d	ring_out_data[2] next
gate	spare_40_nand_1	A=@u_ring_node._1244_ B=@u_ring_node._0518_ Y=metal_read_id_n	read of ID
gate	spare_38_inverter_1	A=@u_ring_node._1239_ Y=metal_out0_n	ring_out_data[0] of release 2.0, inverted
gate	spare_38_nand_0	A=metal_out0_n B=metal_read_id_n Y=metal_out0_d	ring_out_data[0] next, ID bit 0 set
flop	spare_50_flop_0	CLK=@clknet_leaf_76_clk_core D=metal_cfg_halt_d SE=@net576 SI=@_0906_ QN=u_acq_regs.cfg_halt_on_exhaust_n	cfg_halt_on_exhaust (clk_core)
flop	spare_50_flop_1	CLK=@clknet_leaf_76_clk_core D=metal_halted_d SE=@net576 SI=u_acq_regs.cfg_halt_on_exhaust_n QN=u_acq_seq.halted_n	halted (clk_core)
gate	spare_51_ao_0	A1=@net3187 A2=u_ring_node.held_halt_on_exhaust_n B1=@net2601 B2=u_acq_regs.cfg_halt_on_exhaust_n Y=metal_cfg_next_n	take or hold, inverted
gate	spare_50_nor_0	A=@net3173 B=metal_cfg_next_n Y=metal_cfg_halt_d	core reset
gate	spare_50_inverter_0	A=u_acq_regs.cfg_halt_on_exhaust_n Y=metal_cfg_halt	taken bit
gate	spare_50_inverter_1	A=u_acq_seq.halted_n Y=metal_halted	halt flag
gate	spare_51_nand_1	A=metal_halted B=@u_acq_seq._053_ Y=metal_halted_run_n	halt flag kept while RUN
gate	spare_50_nand_1	A=metal_exhaust_halt_n B=metal_halted_run_n Y=metal_halted_d	halt set on exhaustion, kept while RUN
gate	spare_50_nand_0	A=@u_acq_seq._066_ B=metal_cfg_halt Y=metal_exhaust_halt_n	exhaustion with the bit set
gate	spare_50_nor_1	A=@_0949_ B=@_0948_ Y=metal_idle	sequencer idle
gate	spare_49_nand_0	A=metal_idle B=metal_halted Y=metal_idle_halted_n	idle and halted
gate	spare_51_nand_0	A=metal_exhaust_halt_n B=metal_idle_halted_n Y=metal_kill	stay in or go to idle
gate	spare_51_inverter_0	A=metal_kill Y=metal_kill_n	stay in or go to idle, inverted
gate	spare_50_oa_0	A1=@u_acq_seq._059_ A2=@u_acq_seq._059_ B=metal_kill_n Y=metal_state0_d	state[0] next
gate	spare_51_oa_0	A1=@u_acq_seq._114_ A2=@u_acq_seq._114_ B=metal_kill_n Y=metal_restart_d	restart next
move	u_acq_seq.state[0]$_SDFF_PP0_	D=metal_state0_d	onto the halt logic
move	u_acq_seq.restart$_SDFF_PP0_	D=metal_restart_d	onto the halt logic
move	u_ring_node.ring_out_data[0]$_SDFF_PP0_	D=metal_out0_d	ID 0xAC03
move	u_ring_node.ring_out_data[2]$_SDFF_PP0_	D=metal_out2_d	CTRL bit 2 readback
move	u_ring_node.held_preamble[114]$_SDFFE_PP0P_	SI=u_ring_node.held_halt_on_exhaust_n	chain 15 through the two new flops
move	u_acq_regs.raw_cp_len[10]$_SDFFE_PP0P_	SI=u_acq_seq.halted_n	chain 4 through the two new flops
