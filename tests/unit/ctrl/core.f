rtl/ctrl/hge_broadcast.sv
rtl/ctrl/hge_control.sv
rtl/ctrl/hge_core.sv
rtl/ctrl/hge_core_regs.sv
rtl/ctrl/hge_lane_feed.sv
rtl/ctrl/hge_result.sv
rtl/ctrl/hge_score_seq.sv
rtl/ctrl/hge_stat_counter.sv
rtl/front/hge_gather.sv
rtl/front/hge_ingest.sv
rtl/front/hge_match_bank.sv
rtl/front/hge_sampler.sv
rtl/front/hge_sched_mem.sv
rtl/score/hge_lane.sv
rtl/score/hge_tree.sv
rtl/solver/hge_f2q.sv
rtl/solver/hge_fma.sv
rtl/solver/hge_i2f.sv
rtl/solver/hge_pretest.sv
rtl/solver/hge_recip_seed.sv
rtl/solver/hge_solver.sv
rtl/solver/hge_solver_rf.sv
rtl/top/hge_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x64.sv
tests/unit/ctrl/tb_core.sv
