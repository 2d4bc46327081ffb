rtl/top/hge_clock_gate.sv
tb/models/ICGx1_ASAP7_75t_R.sv
rtl/front/hge_ingest.sv
tests/unit/front/tb_ingest.sv
