# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs, sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots that repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights. The block is built flat in ASAP7, from RTL to GDS and hand-off views, by `make`.

One layout serves three speed grades. It is built to a 0.909 ns `clk` and signed off as level `bpu_1100` at 1.1 GHz, as level `bpu_1000` at 1 GHz and as level `bpu` at 800 MHz, on an outline of 237.6 x 120.96 um with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

![Routed block of release 4.0, run r45](runs/bpu_layout.png)

Release 4.0 is the 1.1 GHz speed bin. It has the function of release 3.0.1 (ID 0x42505503), its testbench and its RTL, and a new layout on the outline, pins, LEF abstract and clock insertion windows of release 3.0, so every mask changes and parts of one wafer bin into 1.1 GHz, 1 GHz and 800 MHz by test. Version 4.0 is released from commit f217350, whose clean checkout ran `make signoff` with the release bars in run r48. All three levels give SIGNOFF PASS with the release bars (level `bpu_1100` in a second run of its own in the same clean checkout, after a full disk had stopped nine of its fault runs), and every one of the project's own checks passes, the register skew at SS of release 3.0 included.

## Targets and results

Figures of the layout come from the final layout of release 4.0 (final DEF SHA-256 04b2a552...): level `bpu_1100` from run r46 and levels `bpu_1000` and `bpu` from run r47, which the release run r48 repeated on a clean checkout, unless a row names another run. Release 3.0.1 figures are those of runs r36 and r38. The memories have typical-only timing views and planned power, so figures that include them are estimates.

| Target | Specification | 4.0 at 1.1 GHz | 4.0 at 1 GHz | 4.0 at 800 MHz | 3.0.1 at 1 GHz; 800 MHz | Run |
|---|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS with the release bars, 29 checks passed, record 17 of 17 and faults 18 of 18 among them (second run of the level in r48) | SIGNOFF PASS with the release bars, 29 checks passed | SIGNOFF PASS with the release bars, 29 checks passed | SIGNOFF PASS at both | r48 |
| Function | that of release 3.0.1 | the twelve runs pass at 1.25, 1.111, 1.0 and 0.909 ns, and the register-port runs with the synchronizers' settle model (40 runs); final netlist equal to the RTL | the same | the same | the same at three periods | r48 |
| Setup, func, SS / TT / FF | the grade's period at SS, 5% OCV | +27.9 / +123.1 / +172.2 ps | +69.4 / +164.6 / +213.7 ps | +183.4 / +278.6 / +327.7 ps | +31.9 / +151.8 / +211.2; +145.9 / +265.8 / +325.2 ps | r46, r47 |
| Hold, func, FF / TT / SS | 8 ps uncertainty | +9.0 / +24.2 / +35.1 ps | the same | the same | +13.9 / +25.3 / +40.5 ps | r46, r47 |
| Stage reserve | every row at least +20 ps at 1.1 GHz; the floors of 3.0 at 1 GHz | every row at or above +27.9 ps (resolve pins to the snapshot read enable) | every row at or above its floor; least +69.4 ps | no floor | 1 GHz: least +31.9 ps | r47, `runs/stages_r47.txt` |
| Standard-cell power | at most 5% above 3.0 at 1 GHz and 800 MHz, over the workload's 2,000 cycles | 11.166 mW | 10.154 mW (+2.1%) | 8.131 mW (+2.1%) | 9.950; 7.967 mW | r46, r47, `runs/power_40_*.txt` |
| Block power | memories at their planned power | 72.23 mW | 65.78 mW | 52.89 mW | 65.57; 52.72 mW | r46, r47 |
| SLVT share and leakage | at most 32% of cells | 0.53% (302 cells), leakage 0.021 mW at TT | the same layout | the same | 0.00%, 0.017 mW | `make check-slvt`, r47 |
| Static IR drop | within 3% per rail | VDD 2.09%, VSS 1.71% | VDD 1.91%, VSS 1.56% | VDD 1.53%, VSS 1.25% | VDD 1.90%; 1.53% | r46, r48 |
| Register skew at SS / TT / FF | 52.7 / 50 / 36.0 ps, windows of release 2.0 | 48.6 / 34.4 / 30.6 ps, every pin within its window; late arrivals alone spread 32.8 ps at SS | the same tree | the same | 54.1 (open) / 41.3 / 35.7 ps | r47, `runs/clock_r47.txt` |
| Memory clock offsets | reported beside release 3.0's | snapshot register file `rf_0` within 0.3 ps of 3.0 at SS, 3.0 ps earlier at FF; every offset in `runs/clock_r47.txt` | the same | the same | | r47 |
| Latency and throughput | 6 cycles, one prediction per cycle | 6 cycles, 1000 predictions per 1000 cycles | the same | the same | the same | r48 |
| Cells | about 50,000, ceiling 100,000 | 40,368 synthesized; 55,713 placed, 1,460 of them spare cells | the same layout | the same | 40,196; 54,793 | r47 |
| Spare cells | the provision of 3.0, each interface register within 25 um of its group's doubled cluster | 68 clusters, 7 doubled; farthest interface register 17.6 um from its cluster | the same | the same | 67 clusters, 20.0 um | `make check-spares` |
| Outline and pins | those of release 3.0 | die 28,740 um2; 183 signal pins where the pin plan puts them; LEF byte for byte that of 3.0 | the same | the same | the same | r48, `make views` |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | the same | clean | r48 |
| Coverage, mutants, faults | 90% lines and branches; 26 of 30, 14 of 20; each fault caught | 100% lines, 98.3% branches; 30 of 30 and 20 of 20 in control; 18 of 18 faults | the same | the same | 100%, 98.3%; 30 of 30, 20 of 20; 18 of 18 | r48 |
| Timing models | agree with the signed-off block | at most 0.53 ps optimistic on any arc at SS and FF, standalone SDC within 0.01 ps, at each grade | | | at most 0.22 ps | `make check-views` |
| CI | about 20 minutes | 28 passed, 0 failed in 17 min 38 s on a clean clone of commit f772e4c with an empty HOME and 4 threads, beside the release run's last checks (15 min 56 s on 10a94b6); the lock, design and bench run at every level, coverage and mutants at 1.1 GHz, and the early sign-off at every level | | | 21 min 48 s | `.ci/run` trials |

## Building and sign-off

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs or the thread count changes; the release was built at 8 threads, the default.

| Command | Result |
|---|---|
| `make bench`, `make bench-periods` | The twelve testbench runs against the reference model at 1.25 ns, or at 1.25, 1.111, 1.0 and 0.909 ns |
| `make bench-sync-settle` | The register-port runs and a random run with the synchronizers' settle model, two seeds at each of the four periods |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `flavours`, `eco`, `final`, `gds` | The stages of the flow under `build/bpu`, each saving a database and a DEF |
| `make signoff` | The whole sign-off of the layout at the three grades, then the project's own checks (SLVT share, floorplan and scan targets, pins, scan shift, spare cells, four-state outputs, power window, the register-port runs with the settle model, the clock gap report) and, at each grade, clock insertion with the memory offsets, exception coverage and the stage report with its floors |
| `make views`, `make check-views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each grade, mode and corner, and their comparison with the routed block |
| `make report-power GRADE=...` | The power breakdown by group, unit and clock gate of the grade's last sign-off |
| `make report-clock-gap GRADE=...` | Early and late clock arrival at every register pin of the grade's last sign-off at SS, TT and FF |
| `make ir-feeds GRADE=...`, `make ir-reset-walk-study GRADE=...` | The supply feed study and the drop of the reset walk at the grade's power |
| `CI=true bash .ci/run` | The test command: lock, design and bench at every grade, coverage and mutants at 1.1 GHz, the flow through placement with its checks, equivalence, the early sign-off of every grade and the project's checks with their bad inputs |

Releases 1.0 to 3.0.1 build from their own commits (aaa6a11, 0b8a8cc, 9043d9a, c880321, 1cd3b28, b9177cf, 20722e0 and bb58ba8): check one out in a clean clone and run `make signoff` there. The release history is in the integration notes (Releases) and the run records ([runs/README.rst](runs/README.rst)).

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, tables, history, repair, training, clocks, timing exceptions, floorplan, speed grades, slack of each stage, spare cells, power recovery, the 1.1 GHz grade |
| [Braniewo BPU interface](doc/interface.rst) | Ports, budgets, registers and interface rules |
| [Braniewo BPU integration notes](doc/integration.rst) | Releases, masks and speed bins, pins, clock insertion, power and supply, scan, spare cells, views, estimates, open items |
| [Braniewo BPU design review](doc/design_review.rst) | Findings of each release, their fixes and tests |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU testbench](tb/README.rst) | Runs, checks and clock periods of the testbench |

## Closed and open

Closed in release 4.0 (commit f217350, runs r46 to r48): the 1.1 GHz grade, with every stage at least +27.9 ps at SS against its floor of +20 ps, closed by building to 0.909 ns, a flavour stage that takes the hold buffers of failing paths to SLVT first and its capture flip-flops to LVT, at 0.53% SLVT (specification, Speed grade at 1.1 GHz); the snapshot register file's read pins closed for setup and hold together; the register skew at SS (48.6 ps against 52.7 ps), with a trim of the clock tree's tails in the tree stage and again on the extracted block; standard-cell power within 2.1% of release 3.0 at 1 GHz and 800 MHz; the drop, feed and reset-walk studies at 1.1 GHz within 3%; the outline, pins and LEF of release 3.0.

Closed in release 3.0.1 (commit bb58ba8, run r38): the three mutants that survived the bench of release 3.0, every check of the bench seen failing once, the register port near the `clk` edge with a synchronizer settle model, and the cause of the gap between early and late clock arrival at one pin.

Open:

* At 1.1 GHz every stage keeps +20 ps or more, less than a metal-only change of the size of release 2.2 takes, so such a change may move parts out of the 1.1 GHz bin until the next base layers. The input budgets at SS move by a few ps with any change of the layout.
* In the first reset cycle a lookup still in its cycle 1 gives the large tables their row, so the walk writes that row and not row 0 there; row 0 is written again within the minimum reset length. The specification states it, and the layout keeps it.
* Weaknesses of the bench found while its checks were made to fail, unchanged since the bench is locked: the reads after some resets are not checked by value, the throughput figure has no check of the bench's own, `scan_in` is held at 0 and `test=starve` relies on the comparison alone (testbench document, Weaknesses found). The settle model only ever delays a new value, and its runs are not in CI.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The worst setup and hold at every grade are on the snapshot register file's read enable and address from the resolve pins.
* The static drop rests on the project's own feed points, not on the chip's bump map.
* The scan shift check is a zero-delay simulation, and no capture cycle is timed.
* The rest is listed in the integration notes (Open items).
