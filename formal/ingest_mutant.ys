read_verilog -sv -lib tb/models/ICGx1_ASAP7_75t_R.sv
read_slang --top hge_ingest -j 1 --ignore-assertions rtl/front/hge_ingest.sv rtl/top/hge_clock_gate.sv
script formal/prepare.ys
select -assert-count 1 w:hold_wait %ci1:+$dff[Q] %ci1:+$dff[D] %ci1 t:$and %i
select -assert-count 1 w:hold_wait %ci1:+$dff[Q] %ci1:+$dff[D] %ci1 c:$procmux$47 %i
mutate -mode inv -module hge_ingest -cell $procmux$47 -port Y -portbit 0
rename hge_ingest hge_ingest_mutant
select hge_ingest_mutant
