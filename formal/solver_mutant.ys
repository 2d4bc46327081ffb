read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top hge_solver -j 1 --ignore-assertions rtl/solver/hge_solver.sv rtl/solver/hge_solver_rf.sv rtl/solver/hge_fma.sv rtl/solver/hge_i2f.sv rtl/solver/hge_f2q.sv rtl/solver/hge_pretest.sv rtl/solver/hge_recip_seed.sv rtl/top/hge_clock_gate.sv
script formal/prepare.ys
select -assert-count 1 c:$44 t:$not %i w:idle %ci1 %i
mutate -mode const0 -module hge_solver -cell $44 -port A -portbit 0
rename hge_solver hge_solver_mutant
select hge_solver_mutant
