read_verilog -sv tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top idle_unit -j 1 formal/idle_unit.sv rtl/ctrl/hge_control.sv rtl/ctrl/hge_stat_counter.sv rtl/solver/hge_solver.sv rtl/solver/hge_solver_rf.sv rtl/solver/hge_fma.sv rtl/solver/hge_i2f.sv rtl/solver/hge_f2q.sv rtl/solver/hge_pretest.sv rtl/solver/hge_recip_seed.sv rtl/top/hge_clock_gate.sv
rename idle_unit idle_original
read_slang --top idle_unit -j 1 -D MUTANT formal/idle_unit.sv rtl/ctrl/hge_control.sv rtl/ctrl/hge_stat_counter.sv rtl/top/hge_clock_gate.sv
rename idle_unit idle_mutant
setattr -mod -unset top
hierarchy -check
proc
flatten
formalff -declockgate
memory -nomap
memory_map

# the solver's datapath and the stopping rule become inputs that both designs share
expose -input idle_original/u_solver.pretest_finished idle_original/u_solver.pretest_reject idle_original/u_solver.late_fail idle_original/u_solver.coef_last idle_original/u_solver.coef_fail idle_original/u_solver.coef_ok
expose -input idle_mutant/u_solver.pretest_finished idle_mutant/u_solver.pretest_reject idle_mutant/u_solver.late_fail idle_mutant/u_solver.coef_last idle_mutant/u_solver.coef_fail idle_mutant/u_solver.coef_ok
expose -input idle_original/u_ctrl.check_done idle_original/u_ctrl.check_stop idle_mutant/u_ctrl.check_done idle_mutant/u_ctrl.check_stop
delete -port idle_original/solver_slots_free idle_original/solver_done_coef idle_mutant/solver_slots_free idle_mutant/solver_done_coef
opt_clean
setundef -zero -init

# every register is compared as well as every output
expose -dff -shared idle_original idle_mutant
miter -equiv -flatten idle_original idle_mutant idle_miter
select idle_miter
