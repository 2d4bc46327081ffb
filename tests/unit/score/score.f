../../../tb/models/ICGx1_ASAP7_75t_R.sv
../../../rtl/top/hge_clock_gate.sv
../../../rtl/score/hge_lane.sv
../../../rtl/score/hge_tree.sv
tb_score.sv
