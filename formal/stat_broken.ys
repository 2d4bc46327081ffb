read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top hge_stat_counter -j 1 --ignore-assertions rtl/ctrl/hge_stat_counter.sv rtl/top/hge_clock_gate.sv
script formal/prepare.ys
select -assert-count 1 c:$driver$value t:$dff %i w:value %ci1 %i
mutate -mode const0 -module hge_stat_counter -cell $driver$value -port Q -portbit 0
rename hge_stat_counter hge_stat_counter_mutant
select hge_stat_counter_mutant
