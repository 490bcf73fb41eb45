# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs, sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots that repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights. The block is built flat in ASAP7, from RTL to GDS and hand-off views, by `make`.

One layout serves two speed grades. It is built to a 1.0 ns `clk` and signed off as level `bpu_1000` at 1 GHz and as level `bpu` at 800 MHz, on an outline of 237.6 x 120.96 um with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

![Routed block of release 3.0, run r36](runs/bpu_layout.png)

Release 3.0 is a respin of the base layers. It carries the function of release 2.2 (CONTROL.TRAIN_MISPREDICT_ONLY, ID 0x42505503) in the sources, and clock gates and a new clock tree cut the power of the standard cells, their wires and the clock tree by 21% at both grades. Every mask changes, while the pins, outline and LEF abstract are those of release 2.2. Version 3.0 is released from commit 20722e0, whose clean checkout ran `make signoff` with the release bars in run r37, and `make views` and `make check-views` after it.

## Targets and results

Figures of release 3.0 come from run r36, the sign-off of the final layout in the project's checkout (`runs/r35.rst`), which run r37 repeated from a clean checkout, unless a row names another run. Those of release 2.2 come from runs r32 and r34. The memories have typical-only timing views and planned power, so figures that include them are estimates.

| Target | Specification | 3.0 at 1 GHz | 3.0 at 800 MHz | 2.2 (1 GHz; 800 MHz) | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS with the release bars, 29 checks passed, record 17 of 17 and faults 13 of 13 among them | SIGNOFF PASS with the release bars, 29 checks passed | SIGNOFF PASS (r34) | r37 |
| Function | that of release 2.2 | the twelve runs of the locked testbench pass at 1.25, 1.111 and 1.0 ns and at gate level; final netlist equal to the RTL | the same | ID 0x42505503 | r36, r37 |
| Setup, func, SS / TT / FF | 1.0 ns or 1.25 ns at SS, 5% OCV | +31.9 / +151.8 / +211.2 ps | +145.9 / +265.8 / +325.2 ps | +27.9 / +141.7 / +203.9 ps; +141.9 / +255.7 / +317.9 ps | r36 |
| Hold, func, FF / TT / SS | 8 ps uncertainty | +13.9 / +25.3 / +40.5 ps | +13.9 / +25.3 / +40.5 ps | +9.3 / +21.6 / +33.9 ps | r36 |
| Stage reserve | each row at 1 GHz at or above min(+60 ps, 2.2 less 8 ps), at least +20 ps | every row at or above its floor; least +31.9 ps (resolve pins to the snapshot read address, floor +20.0 ps) | no floor | +27.9 ps least | r36, `runs/stages_r36.txt` |
| Standard-cell power | at least 10% under release 2.2, over the workload's 2,000 cycles | 9.950 mW (-21.3%) | 7.967 | 12.647 mW; 10.124 mW | r36, `runs/power_30_bpu_1000.txt` |
| Block power | memories at their planned power | 65.57 mW | 52.72 mW | 68.27 mW; 54.88 mW | r36 |
| Static IR drop | within 3% per rail | VDD 1.90%, VSS 1.56% | VDD 1.53%, VSS 1.25% | VDD 1.92%; 1.54% | r37 |
| Register skew at SS / FF | 52.7 ps / 36.0 ps, windows of release 2.0 | 54.1 ps (open) / 35.7 ps, every pin within its window | the same tree | 66.0 ps / 36.0 ps | r36 |
| Memory clock offsets | reported beside release 2.2's | snapshot register files +3.1 to +14.8 ps from release 2.2 at SS and -5.4 to +2.3 ps at FF (`runs/clock_r36.txt`) | | | r36 |
| Latency and throughput | 6 cycles, one prediction per cycle | 6 cycles, 1000 predictions per 1000 cycles | the same | the same | r36 |
| Cells | about 50,000, ceiling 100,000 | 40,196 synthesized; 54,793 placed, 1,465 of them spare cells | the same layout | 41,627; 55,368 with 1,369 spares | r36 |
| Spare cells | the provision of 2.1, each interface register within 25 um of its group's doubled cluster | 67 clusters, 8 of them doubled (4 lookup, 2 prediction, 1 register port, 1 CONTROL); farthest interface register 20.0 um from its cluster | the same | 38.3 um (CONTROL), 103 um (prediction) | `make check-spares`, r36 |
| SLVT share | at most 32% | 0.00% | the same | 0.11% | r36 |
| Outline and pins | those of release 2.2 | die 28,740 um2; 183 signal pins where the pin plan of release 2.2 puts them (`make check-pin-plan`); LEF of 185 pins | the same | the same | r37 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | clean | r37 |
| Coverage, mutants, faults | 90% lines and branches; 26 of 30, 14 of 20; each fault caught | 100% lines, 97.5% branches; 29 of 30 and 18 of 20 in control (survivors in Open); 13 of 13 faults | | 100%, 97.7%; 29 of 30, 20 of 20; 6 of 6 | r37 |
| Timing models | agree with the signed-off block | at most 0.22 ps optimistic on any arc at SS and FF against the routed block, standalone SDC within 0.00 ps, at both grades | | at most 0.15 ps optimistic | `make check-views` |
| CI | about 20 minutes | 25 passed, 0 failed in 23 min 17 s on a clean clone of commit 20722e0 with an empty HOME and 4 threads, run beside the release run | | 21 min 22 s | `.ci/run` trial |

## Building and sign-off

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs or the thread count changes; the release was built at 8 threads, the default.

| Command | Result |
|---|---|
| `make bench`, `make bench-periods` | The twelve testbench runs against the reference model at 1.25 ns, or at 1.25, 1.111 and 1.0 ns |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `flavours`, `eco`, `final`, `gds` | The stages of the flow under `build/bpu`, each saving a database and a DEF |
| `make signoff` | The whole sign-off of the layout at both grades, then the project's own checks (SLVT share, floorplan and scan targets, pins, scan shift, spare cells, four-state outputs, power window) and, at each grade, clock insertion with the memory offsets, exception coverage and the stage report with its floors |
| `make views`, `make check-views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each grade, mode and corner, and their comparison with the routed block |
| `make report-power GRADE=...` | The power breakdown by group, unit and clock gate of the grade's last sign-off |
| `CI=true bash .ci/run` | The test command: lock, design and bench at both grades, coverage and mutants, the flow through placement with its checks, equivalence, the early sign-off of both grades and the project's checks with their bad inputs |

Releases 1.0 to 2.2 build from their own commits (aaa6a11, 0b8a8cc, 9043d9a, c880321, 1cd3b28 and b9177cf): check one out in a clean clone and run `make signoff` there. The release history is in the integration notes (Releases) and the run records ([runs/README.rst](runs/README.rst)).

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

Closed in release 3.0 (commit 20722e0, run r37): the function of release 2.2 in the sources; standard-cell power 21% under release 2.2 at each grade, with the breakdown that measures it; clock gates on the history buffer, the live history, the event counters, the register read data, CONTROL and THRESHOLD and the update queue, and a gate per small table in front of its row gates; the early end of the clock tree; memory clock taps of their own, with their offsets reported beside release 2.2's; a reserve in every stage at 1 GHz; the interface spare clusters within reach of every register of their group.

Open:

* The register skew at SS is 54.1 ps against the 52.7 ps of release 1.2, after three attempts (specification, Clock tree of release 3.0). It stands in `tb/pending`.
* Three mutants of the sign-off's draw survive the locked testbench: a constant bit of the reset walk counter (as in release 2.2), a match term of the recency stack's move to front (``u_recency.match[9]`` stuck at 0) and a term of a large table's bank enable (``u_large_1.lookup_index[3]`` stuck at 0). Neither of the last two lies in logic that release 3.0 changed, and the testbench is locked, so no test was added.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The worst setup and hold at 1 GHz are on a snapshot register file's read address from `res_tag`.
* The static drop rests on the project's own feed points, not on the chip's bump map.
* The scan shift check is a zero-delay simulation, and no capture cycle is timed.
* The rest is listed in the integration notes (Open items).
