kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

# Scan shift and the stuck-at capture cycle run both clocks at the tester's 100 MHz.
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "lkp_*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prd_*"
modes = ["func"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[power]
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_64x64 = 0.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_predictions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 6

# outline fixed at RTL freeze: die 237.6 x 120.96 um, 2:1, from 53% starting utilization
[[goal]]
figure = "die_area_um2"
min = 28739
max = 28741
