kind = "block"
kit = "asap7"
cells = 98000

[limits]
ir_drop_pct = 3

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.120]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["scan_en", "scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["match_tdata", "match_tvalid", "match_tlast", "match_tready"]
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = ["result_tdata", "result_tvalid", "result_tlast", "result_tready"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# the 1.0 GHz figures of 1.5 and 0.5 mW scaled to 1.2 GHz
macro_mw = { fakeram_256x64 = 1.8, fakeram7_256x32 = 0.6 }

[[goal]]
figure = "bench_lane_rate"
min = 0.475

[[goal]]
figure = "die_area_um2"
max = 46085

[[goal]]
# workload power at TT, the 1.8 and 0.6 mW per SRAM of [power] included
figure = "power_mw"
max = 50
