rtl/top/hge_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram7_256x32.sv
rtl/front/hge_sched_mem.sv
rtl/front/hge_sampler.sv
tests/unit/front/tb_sampler.sv
