[[macro]]
name = "fakeram_256x64"
model = ["models/macro_pins.sv", "models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in after synthesis, and test_mode only bypasses the reset synchronizers"

[[allow]]
what = "unread_input"
names = ["lkp_pc[0]", "lkp_pc[1]"]
reason = "the PC hash of the specification starts at bit 2, so the two low bits of the branch address enter no hash"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "assertion and release both pass the two flops of the clk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
reason = "assertion and release both pass the two flops of the cfg_clk reset synchronizer"

# In capture, test_mode takes each reset around its synchronizer to every register with a reset, and the tester
# holds both resets steady.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "the tester holds rst_n steady through shift and capture, and test_mode takes it around the clk reset synchronizer to every register with a reset"

[[crossing]]
scheme = "other"
from = ["cfg_rst_n"]
modes = ["capture"]
reason = "the tester holds cfg_rst_n steady through shift and capture, and test_mode takes it around the cfg_clk reset synchronizer to every register with a reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port.request*"]
reason = "the register-port request, taken into clk by u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge*"]
reason = "the register-port acknowledge, taken into cfg_clk by u_cfg_port.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port.hold_we*", "u_cfg_port.hold_addr*", "u_cfg_port.hold_wdata*"]
reason = "held in cfg_clk while the request is up; clk reads them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data*"]
reason = "held in clk while the acknowledge is up; cfg_clk loads it when the synchronized acknowledge rises"

# In capture scan_en switches between shift and capture, and takes a quarter of the 10 ns test period against
# each clock, as the scan ports do.
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["clk", "cfg_clk", "rst_n", "cfg_rst_n", "scan_en", "test_mode"]
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"

# The scan budgets are the project's own. In func the clk chains' ports take the lookup's share of the period
# (500 ps at 800 MHz, 400 ps at 1 GHz). In shift and capture, and on the cfg_clk chain, every scan port takes a
# quarter of the 10 ns test period.
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "scan_out[7]"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lkp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prd_*"
modes = ["shift", "capture"]
output_ns = [0.0, 0.62]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = ["cfg_req", "cfg_we", "cfg_addr*", "cfg_wdata*", "cfg_ack", "cfg_rdata*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Feed points stand for the bumps, 21.6 um apart across the block: on every other M9 strap of a net, at a
# quarter and three quarters of its height. The lists are written by flow/power_sources.tcl (make power-sources)
# from the final layout.
[power]
sources.VDD = [
  ["M9", 9.360, 31.316],
  ["M9", 9.360, 89.644],
  ["M9", 30.960, 31.316],
  ["M9", 30.960, 89.644],
  ["M9", 52.560, 31.316],
  ["M9", 52.560, 89.644],
  ["M9", 74.160, 31.316],
  ["M9", 74.160, 89.644],
  ["M9", 95.760, 31.316],
  ["M9", 95.760, 89.644],
  ["M9", 117.360, 31.316],
  ["M9", 117.360, 89.644],
  ["M9", 138.960, 31.316],
  ["M9", 138.960, 89.644],
  ["M9", 160.560, 31.316],
  ["M9", 160.560, 89.644],
  ["M9", 182.160, 31.316],
  ["M9", 182.160, 89.644],
  ["M9", 203.760, 31.316],
  ["M9", 203.760, 89.644],
  ["M9", 225.360, 31.316],
  ["M9", 225.360, 89.644]
]
sources.VSS = [
  ["M9", 6.160, 31.316],
  ["M9", 6.160, 89.644],
  ["M9", 27.760, 31.316],
  ["M9", 27.760, 89.644],
  ["M9", 49.360, 31.316],
  ["M9", 49.360, 89.644],
  ["M9", 70.960, 31.316],
  ["M9", 70.960, 89.644],
  ["M9", 92.560, 31.316],
  ["M9", 92.560, 89.644],
  ["M9", 114.160, 31.316],
  ["M9", 114.160, 89.644],
  ["M9", 135.760, 31.316],
  ["M9", 135.760, 89.644],
  ["M9", 157.360, 31.316],
  ["M9", 157.360, 89.644],
  ["M9", 178.960, 31.316],
  ["M9", 178.960, 89.644],
  ["M9", 200.560, 31.316],
  ["M9", 200.560, 89.644],
  ["M9", 222.160, 31.316],
  ["M9", 222.160, 89.644]
]
