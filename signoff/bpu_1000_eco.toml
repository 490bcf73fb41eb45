# The 1 GHz grade of release 2.2: the change of CONTROL.TRAIN_MISPREDICT_ONLY and ID revision 3, made on the routed layout of
# release 2.1 with metal and vias alone.
include = ["signoff/bpu_1000.limits.toml", "signoff/bpu_tables.toml", "signoff/bpu_eco_faults.toml"]
name = "bpu_1000-eco"
design = "eco/design_1000.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

# Every cell of release 2.1 stays, spares and fill included, of the same master and in the same place. The
# change is drawn on M1 to M4 and their vias, so every layer above M4 keeps the masks of release 2.1.
[frozen]
start = "build/bpu/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = [
  "V4",  # no net of the change reaches or leaves M5
  "M5",  # the change's nets had no wire on M5 in release 2.1 and are routed below it
  "V5",  # as M5
  "M6",  # as M5
  "V6",  # as M5
  "M7",  # top signal layer, the clock trunks among others, untouched
  "V7",  # supply vias only, untouched
  "M8",  # supply straps only, untouched
  "V8",  # supply vias only, untouched
  "M9",  # supply straps and feed points only, untouched
]
reason = "release 2.2 is a metal-only change on the base layers of release 2.1"

[[mode]]
name = "func"
sdc = ["constraints/bpu_func.sdc"]
vars = { CLK_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/bpu_shift.sdc"]

# the workload's sustained window at this grade's period, as for release 2.1
[power]
from_ns = 567.5
to_ns = 2567.5

# the change reroutes only its own nets, which the change stage reports (build/eco/reports/change_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 21

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
