# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs, sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots that repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights. The block is built flat in ASAP7, from RTL to GDS and hand-off views, by `make`.

One layout serves two speed grades. It is built to a 1.0 ns `clk` and signed off as level `bpu_1000` at 1 GHz and as level `bpu` at 800 MHz, on an outline of 237.6 x 120.96 um with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

![Routed block of release 3.0, run r36](runs/bpu_layout.png)

Release 3.0 is a respin of the base layers. It carries the function of release 2.2 (CONTROL.TRAIN_MISPREDICT_ONLY, ID 0x42505503) in the sources, and clock gates and a new clock tree cut the power of the standard cells, their wires and the clock tree by 21% at both grades. Every mask changes, while the pins, outline and LEF abstract are those of release 2.2. Version 3.0 is released from commit 20722e0, whose clean checkout ran `make signoff` with the release bars in run r37, and `make views` and `make check-views` after it.

Release 3.0.1 keeps the netlist, layout, GDS and views of release 3.0 (final DEF SHA-256 e1d4c69d...) and changes the verification: the testbench now catches every mutant of sign-off's draw, each of its checks has been seen failing, the register port runs with `cfg_clk` edges within 4 ps of a `clk` edge and with a synchronizer model that may settle a cycle late, and the gap between the early and the late clock arrival at one register pin is explained. Version 3.0.1 is released from commit bb58ba8, whose clean checkout ran `make signoff` with the release bars in run r38. Both levels give SIGNOFF PASS. Of the project's own checks, only the clock insertion check fails, on the register skew at SS (54.1 ps against 52.7 ps), so that target is not met and stands in the pending list.

## Targets and results

Figures of the layout come from run r36, the sign-off of the final layout of release 3.0 in the project's checkout (`runs/r35.rst`), which runs r37 (release 3.0) and r38 (release 3.0.1) repeated from clean checkouts, unless a row names another run. Figures of the testbench are those of release 3.0.1, run r38 (`runs/r38.rst`). Those of release 2.2 come from runs r32 and r34. The memories have typical-only timing views and planned power, so figures that include them are estimates.

| Target | Specification | 3.0 at 1 GHz | 3.0 at 800 MHz | 2.2 (1 GHz; 800 MHz) | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS with the release bars, 29 checks passed, record 17 of 17 and faults 18 of 18 among them | SIGNOFF PASS with the release bars, 29 checks passed | SIGNOFF PASS (r34) | r38 |
| Function | that of release 2.2 | the twelve runs pass at 1.25, 1.111 and 1.0 ns and at gate level from random and all-ones starts; the register-port runs pass with the synchronizers' settle model (30 runs); final netlist equal to the RTL | the same | ID 0x42505503 | r38 |
| Setup, func, SS / TT / FF | 1.0 ns or 1.25 ns at SS, 5% OCV | +31.9 / +151.8 / +211.2 ps | +145.9 / +265.8 / +325.2 ps | +27.9 / +141.7 / +203.9 ps; +141.9 / +255.7 / +317.9 ps | r36 |
| Hold, func, FF / TT / SS | 8 ps uncertainty | +13.9 / +25.3 / +40.5 ps | +13.9 / +25.3 / +40.5 ps | +9.3 / +21.6 / +33.9 ps | r36 |
| Stage reserve | each row at 1 GHz at or above min(+60 ps, 2.2 less 8 ps), at least +20 ps | every row at or above its floor; least +31.9 ps (resolve pins to the snapshot read address, floor +20.0 ps) | no floor | +27.9 ps least | r36, `runs/stages_r36.txt` |
| Standard-cell power | at least 10% under release 2.2, over the workload's 2,000 cycles | 9.950 mW (-21.3%) | 7.967 | 12.647 mW; 10.124 mW | r36, `runs/power_30_bpu_1000.txt` |
| Block power | memories at their planned power | 65.57 mW | 52.72 mW | 68.27 mW; 54.88 mW | r36 |
| Static IR drop | within 3% per rail | VDD 1.90%, VSS 1.56% | VDD 1.53%, VSS 1.25% | VDD 1.92%; 1.54% | r37 |
| Register skew at SS / FF | 52.7 ps / 36.0 ps, windows of release 2.0 | 54.1 ps (open) / 35.7 ps, every pin within its window; of it, the gap between early and late arrival at one pin, from the libraries' capacitance ranges: late arrivals alone spread 36.8 / 27.8 ps, early alone 38.5 / 26.1 ps, worst pair less the gap at its common pin 51.0 / 34.8 ps (`runs/clock_gap_r36.txt`) | the same tree | 66.0 ps / 36.0 ps | r36 |
| Memory clock offsets | reported beside release 2.2's | snapshot register files +3.1 to +14.8 ps from release 2.2 at SS and -5.4 to +2.3 ps at FF (`runs/clock_r36.txt`) | | | r36 |
| Latency and throughput | 6 cycles, one prediction per cycle | 6 cycles, 1000 predictions per 1000 cycles | the same | the same | r36 |
| Cells | about 50,000, ceiling 100,000 | 40,196 synthesized; 54,793 placed, 1,465 of them spare cells | the same layout | 41,627; 55,368 with 1,369 spares | r36 |
| Spare cells | the provision of 2.1, each interface register within 25 um of its group's doubled cluster | 67 clusters, 8 of them doubled (4 lookup, 2 prediction, 1 register port, 1 CONTROL); farthest interface register 20.0 um from its cluster | the same | 38.3 um (CONTROL), 103 um (prediction) | `make check-spares`, r36 |
| SLVT share | at most 32% | 0.00% | the same | 0.11% | r36 |
| Outline and pins | those of release 2.2 | die 28,740 um2; 183 signal pins where the pin plan of release 2.2 puts them (`make check-pin-plan`); LEF of 185 pins | the same | the same | r37 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | clean | r37 |
| Coverage, mutants, faults | 90% lines and branches; 26 of 30, 14 of 20; each fault caught | 100% lines, 98.3% branches; 30 of 30 and 20 of 20 in control (3.0: 29 of 30 and 18 of 20); 18 of 18 faults | the same at 800 MHz | 100%, 97.7%; 29 of 30, 20 of 20; 6 of 6 | r38 |
| Bench checks seen failing | every check of the bench fails once on a bad input | all 128 checks, each on a fault, a mutant or a bad copy (testbench document, Checks) | the same bench | 31 of the 111 checks of release 3.0 had been seen failing | testbench document |
| Timing models | agree with the signed-off block | at most 0.22 ps optimistic on any arc at SS and FF against the routed block, standalone SDC within 0.00 ps, at both grades | | at most 0.15 ps optimistic | `make check-views` |
| CI | about 20 minutes | 26 passed, 0 failed in 21 min 48 s on a clean clone of commit 7a9a123 with an empty HOME and 4 threads, alone on the machine (23 min 38 s on bb58ba8 beside the release run); the settle model's runs are left to `make signoff` | | 23 min 17 s (3.0, beside its release run) | `.ci/run` trials |

## Building and sign-off

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs or the thread count changes; the release was built at 8 threads, the default.

| Command | Result |
|---|---|
| `make bench`, `make bench-periods` | The twelve testbench runs against the reference model at 1.25 ns, or at 1.25, 1.111 and 1.0 ns |
| `make bench-sync-settle` | The register-port runs and a random run with the synchronizers' settle model, two seeds at 1.25, 1.111 and 1.0 ns |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `flavours`, `eco`, `final`, `gds` | The stages of the flow under `build/bpu`, each saving a database and a DEF |
| `make signoff` | The whole sign-off of the layout at both grades, then the project's own checks (SLVT share, floorplan and scan targets, pins, scan shift, spare cells, four-state outputs, power window, the register-port runs with the settle model, the clock gap report) and, at each grade, clock insertion with the memory offsets, exception coverage and the stage report with its floors |
| `make views`, `make check-views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each grade, mode and corner, and their comparison with the routed block |
| `make report-power GRADE=...` | The power breakdown by group, unit and clock gate of the grade's last sign-off |
| `make report-clock-gap GRADE=...` | Early and late clock arrival at every register pin of the grade's last sign-off at SS, TT and FF, the skew with and without the gap at one pin, and the stages to the earliest and the latest register |
| `CI=true bash .ci/run` | The test command: lock, design and bench at both grades, coverage and mutants, the flow through placement with its checks, equivalence, the early sign-off of both grades and the project's checks with their bad inputs |

Releases 1.0 to 3.0 build from their own commits (aaa6a11, 0b8a8cc, 9043d9a, c880321, 1cd3b28, b9177cf and 20722e0): check one out in a clean clone and run `make signoff` there. The release history is in the integration notes (Releases) and the run records ([runs/README.rst](runs/README.rst)).

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, tables, history, repair, training, clocks, timing exceptions, floorplan, speed grades, slack of each stage, spare cells, power recovery |
| [Braniewo BPU interface](doc/interface.rst) | Ports, budgets, registers and interface rules |
| [Braniewo BPU integration notes](doc/integration.rst) | Releases and masks, pins, clock insertion, power and supply, scan, spare cells, views, estimates, open items |
| [Braniewo BPU design review](doc/design_review.rst) | Findings of each release, their fixes and tests |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU testbench](tb/README.rst) | Runs, checks and clock periods of the testbench |

## Closed and open

Closed in release 3.0.1 (commit bb58ba8, run r38): the three mutants that survived the bench of release 3.0, each now caught by a check written from the specification (the RAM pins of every large table against the reference model, random memory contents before the first reset, and a recency sequence through all sixteen positions) and each a named fault; every check of the bench seen failing once, with two new faults for the prediction outputs; the register port run with `cfg_clk` edges within 4 ps of a `clk` edge and with a synchronizer model that settles a cycle late, the interface stating what may move by one edge; the cause of the gap between early and late clock arrival at one pin.

Closed in release 3.0 (commit 20722e0, run r37): the function of release 2.2 in the sources; standard-cell power 21% under release 2.2 at each grade, with the breakdown that measures it; clock gates on the history buffer, the live history, the event counters, the register read data, CONTROL and THRESHOLD and the update queue, and a gate per small table in front of its row gates; the early end of the clock tree; memory clock taps of their own, with their offsets reported beside release 2.2's; a reserve in every stage at 1 GHz; the interface spare clusters within reach of every register of their group.

Open:

* The register skew at SS is 54.1 ps against the 52.7 ps of release 1.2, after three attempts (specification, Clock tree of release 3.0). It stands in `tb/pending`. About 17 ps of it at SS is the gap between the early and the late arrival at one pin, which the libraries' capacitance ranges give; the next tree is to keep its late arrivals within about 35 ps at SS.
* In the first reset cycle a lookup still in its cycle 1 gives the large tables their row, so the walk writes that row and not row 0 there; row 0 is written again within the minimum reset length. The specification states it, and the layout keeps it.
* Weaknesses of the bench found while its checks were made to fail: the reads after some resets are not checked by value, the throughput figure has no check of the bench's own, `scan_in` is held at 0 and `test=starve` relies on the comparison alone (testbench document, Weaknesses found). The settle model only ever delays a new value, and its runs are not in CI.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The worst setup and hold at 1 GHz are on a snapshot register file's read address from `res_tag`.
* The static drop rests on the project's own feed points, not on the chip's bump map.
* The scan shift check is a zero-delay simulation, and no capture cycle is timed.
* The rest is listed in the integration notes (Open items).
