../../../rtl/solver/hge_fma.sv
tb_fma.sv
