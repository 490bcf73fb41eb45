# The 1 GHz speed grade of the block: the core clock at 1.0 ns, at the corners, derates and uncertainty of the
# 800 MHz part, on the same outline and pins. The fetch and branch units move to the same clock, so the lookup,
# resolve and prediction budgets keep their share of the period (500, 680 and 620 ps of 1.25 ns). The branch unit
# must therefore deliver a resolve by 544 ps, 136 ps earlier than at 800 MHz; with 680 ps the repair cycle does not
# close at 1.0 ns. The register port and scan shift keep their own 100 MHz clocks.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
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
input_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func"]
input_pct = [0.0, 54.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prd_*"
modes = ["func"]
output_pct = [0.0, 49.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# The memories' power scales with the clock: 2.0 and 0.8 mW at 800 MHz.
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_predictions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 6

# the outline of the 800 MHz part, die 237.6 x 120.96 um, kept so that one block serves both grades
[[goal]]
figure = "die_area_um2"
min = 28739
max = 28741
