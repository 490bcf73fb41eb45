# The 800 MHz grade of the block. It signs off the same layout as the 1 GHz grade (bpu_1000).
include = ["signoff/bpu.limits.toml", "signoff/bpu_tables.toml"]
design = "design.json"

[files]
synth = "build/bpu/synth/synth.v"
def = "build/bpu/6_final.def"
gds = "build/bpu/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]
vars = { CLK_PERIOD_PS = "1250" }

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]
