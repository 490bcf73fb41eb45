# The 1 GHz grade of the block, on the layout that also signs off at 800 MHz (bpu).
include = ["signoff/bpu_1000.limits.toml", "signoff/bpu_tables.toml", "signoff/bpu_faults.toml"]
design = "designs/bpu_1000.json"

[files]
synth = "build/bpu/synth/synth.v"
def = "build/bpu/6_final.def"
gds = "build/bpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpu_capture.sdc"]

# Power is taken over the 2,000 cycles of the workload's sustained window, the same cycles at both grades, since
# the later register traffic runs on the 10 ns cfg_clk and takes more clk cycles at 1 GHz. The times are those
# that make power-window prints for this grade's period.
[power]
from_ns = 567.5
to_ns = 2567.5
