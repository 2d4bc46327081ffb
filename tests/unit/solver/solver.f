../../../rtl/solver/hge_fma.sv
../../../rtl/solver/hge_f2q.sv
../../../rtl/solver/hge_i2f.sv
../../../rtl/solver/hge_pretest.sv
../../../rtl/solver/hge_recip_seed.sv
../../../rtl/solver/hge_solver_rf.sv
../../../rtl/solver/hge_solver.sv
../../../rtl/top/hge_clock_gate.sv
../../../tb/models/ICGx1_ASAP7_75t_R.sv
tb_solver.sv
