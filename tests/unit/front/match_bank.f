rtl/top/hge_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
tb/models/fakeram_256x64.sv
rtl/front/hge_match_bank.sv
tests/unit/front/tb_match_bank.sv
