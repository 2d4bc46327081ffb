# ECO 2 connections, cell by cell: each row is a pin of a cell in the spare layout, the net it
# is on there ('-' for none) and the net it is on after the change. Nets named eco2_* are new.
cell	pin	start	change	part
spare_res1_flop_0	D	spare_res1_tie_1	_061551_	control
spare_res1_flop_0	SE	spare_res1_tie_1	net659	control
spare_res1_flop_0	SI	spare_res1_tie_1	_001072_	control
spare_res1_flop_0	QN	-	eco2_best_refined_n	control
u_core.u_control.best[85]$_DFF_P_	SI	_001072_	eco2_best_refined_n	control
spare_res1_inv_0	A	spare_res1_tie_0	eco2_best_refined_n	control
spare_res1_inv_0	Y	-	eco2_load_refined	control
spare_res0_flop_0	CLK	clknet_leaf_143_core_clk	clknet_leaf_1__016820_	result
spare_res0_flop_0	D	spare_res0_tie_1	eco2_load_refined	result
spare_res0_flop_0	SE	spare_res0_tie_1	net199	result
spare_res0_flop_0	SI	spare_res0_tie_1	_000879_	result
spare_res0_flop_0	QN	-	eco2_refined_n	result
hold10162	A	_000879_	eco2_refined_n	result
spare_res0_inv_0	A	spare_res0_tie_0	eco2_refined_n	result
spare_res0_inv_0	Y	-	eco2_refined	result
spare_res0_aoi22_0	A1	spare_res0_tie_1	net2708	result
spare_res0_aoi22_0	A2	spare_res0_tie_1	result_tdata_14_core	result
spare_res0_aoi22_0	B1	spare_res0_tie_1	net12661	result
spare_res0_aoi22_0	B2	spare_res0_tie_1	eco2_refined	result
spare_res0_aoi22_0	Y	-	eco2_tdata14_keep_n	result
spare_res0_inv_1	A	spare_res0_tie_0	eco2_tdata14_keep_n	result
spare_res0_inv_1	Y	-	eco2_tdata14_keep	result
_116253_	A1	net2708	eco2_tdata14_keep	result
_116253_	A2	result_tdata_14_core	eco2_tdata14_keep	result
spare_reg1_nand2_0	A	spare_reg1_tie_0	_000037_	register port
spare_reg1_nand2_0	B	spare_reg1_tie_0	_030966_	register port
spare_reg1_nand2_0	Y	-	eco2_id_bit4	register port
eco1_cell_54	A1	eco1_net_72	eco2_id_bit4	register port
eco1_cell_54	A3	_030966_	eco2_id_bit4	register port
