# The 1.1 GHz grade of the block, on the layout that also signs off at 1 GHz (bpu_1000) and 800 MHz (bpu).
include = ["signoff/bpu_1100.limits.toml", "signoff/bpu_tables.toml", "signoff/bpu_faults.toml"]
design = "designs/bpu_1100.json"

[files]
synth = "build/bpu/synth/synth.v"
def = "build/bpu/6_final.def"
gds = "build/bpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bpu_capture.sdc"]

# Power is taken over the 2,000 cycles of the workload's sustained window, the same cycles at every grade. The
# times are those that make power-window prints for this grade's period.
[power]
from_ns = 515.857
to_ns = 2333.857
