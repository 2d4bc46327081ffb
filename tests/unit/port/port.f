rtl/top/hge_sync.sv
rtl/top/hge_reset_sync.sv
rtl/top/hge_regport.sv
rtl/top/hge_regport_core.sv
tests/unit/port/port_tb.sv
