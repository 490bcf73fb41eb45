# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs, sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots that repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights. The block is built flat in ASAP7, from RTL to GDS and hand-off views, by `make`.

One layout serves three speed grades. It is built to a 0.909 ns `clk` and signed off as level `bpu_1100` at 1.1 GHz, as level `bpu_1000` at 1 GHz and as level `bpu` at 800 MHz, on an outline of 237.6 x 120.96 um with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

![Routed block of release 4.0, run r45](runs/bpu_layout.png)

Release 4.0.1 hands the layout of release 4.0 to chip integration and test. Its netlist, layout, masks, LEF and timing models are those of release 4.0 (ID 0x42505503): sign-off gains the stuck-at capture cycle as a third mode, `capture`, with `scan_en` timed against both clocks, the hand-off views carry its constraints, the testbench closes the weaknesses that release 3.0.1 listed, and the documents describe the released design. Version 4.0.1 is released from commit 7c51832, whose clean checkout ran `make signoff` with the release bars in run r51, alone on the machine with 87 GB of disk free, in 117 min 53 s. All three levels give SIGNOFF PASS with the release bars in that one run, which exited 0 with every one of the project's own checks passing, and mode capture passes at each with no change to the layout.

## Targets and results

Figures come from the release run r51 unless a row names another run. Figures of the layout alone are those of release 4.0 (final DEF SHA-256 04b2a552..., runs r47 and r48), and mode `capture` was first timed in run r49 and its figures recorded in run r50. The memories have typical-only timing views and planned power, so figures that include them are estimates.

| Target | Specification | 4.0.1 at 1.1 GHz | 4.0.1 at 1 GHz | 4.0.1 at 800 MHz | Run |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS with the release bars, nothing pending | SIGNOFF PASS with the release bars, 29 checks passed, record 17 of 17 and faults 18 of 18 among them | SIGNOFF PASS with the release bars, 29 checks passed | SIGNOFF PASS with the release bars, 29 checks passed | r51 |
| Function | that of release 4.0 | the twelve runs pass at 1.25, 1.111, 1.0 and 0.909 ns, and the register-port runs with the synchronizers' settle model (40 runs); final netlist equal to the RTL | the same | the same | r51 |
| Setup, func, SS / TT / FF | the grade's period at SS, 5% OCV | +27.9 / +123.1 / +172.2 ps | +69.4 / +164.6 / +213.7 ps | +183.4 / +278.6 / +327.7 ps | r49, r51 |
| Hold, func, FF / TT / SS | 8 ps uncertainty | +9.0 / +24.2 / +35.1 ps | the same | the same | r49, r51 |
| Mode shift, setup SS / hold FF | both clocks at 10 ns | +5.52 ns / +9.0 ps | the same | the same | r49, r51 |
| Mode capture, setup SS / TT / FF | both clocks at 10 ns, `scan_en` 0 to 2.5 ns against each clock | +3.54 / +4.02 / +4.27 ns (`scan_en` to `scan_out[8]`) | the same | the same | r49, r51 |
| Mode capture, hold FF / TT / SS | 8 ps uncertainty | +9.0 / +15.5 / +22.1 ps; the `scan_en` paths alone +9.9 ps at FF (select pin in `small_table[3]`), clock gate test enables +62.4 ps, scan outputs +330.3 ps | the same | the same | r49, r51, `runs/capture_r49.txt` |
| Stage reserve | every row at least +20 ps at 1.1 GHz; the floors of 3.0 at 1 GHz | every row at or above +27.9 ps (resolve pins to the snapshot read enable) | every row at or above its floor; least +69.4 ps | no floor | r47, r51, `runs/stages_r47.txt` |
| Standard-cell power | at most 5% above 3.0 at 1 GHz and 800 MHz, over the workload's 2,000 cycles | 11.166 mW | 10.154 mW (+2.1%) | 8.131 mW (+2.1%) | r47 (bench of 4.0), `runs/power_40_*.txt` |
| Block power | memories at their planned power | 72.26 mW | 65.80 mW | 52.91 mW | r50, r51 (bench of 4.0.1, 0.04% over r47) |
| SLVT share and leakage | at most 32% of cells | 0.53% (302 cells), leakage 0.021 mW at TT | the same layout | the same | `make check-slvt`, r47 |
| Static IR drop | within 3% per rail | VDD 2.09%, VSS 1.71% | VDD 1.91%, VSS 1.56% | VDD 1.53%, VSS 1.25% | r51 |
| Register skew at SS / TT / FF | 52.7 / 50 / 36.0 ps, windows of release 2.0 | 48.6 / 34.4 / 30.6 ps, every pin within its window | the same tree | the same | r47, `runs/clock_r47.txt` |
| Latency and throughput | 6 cycles, one prediction per cycle | 6 cycles, 1000 predictions per 1000 cycles, now also checked by the bench itself | the same | the same | r51 |
| Cells | about 50,000, ceiling 100,000 | 40,368 synthesized; 55,713 placed, 1,460 of them spare cells | the same layout | the same | r47 |
| Spare cells | each interface register within 25 um of its group's doubled cluster | 68 clusters, 7 doubled; farthest interface register 17.6 um | the same | the same | `make check-spares`, r51 |
| Outline and pins | those of release 3.0 | die 28,740 um2; 183 signal pins where the pin plan puts them (185 LEF pins with `VDD` and `VSS`); LEF byte for byte that of 3.0 | the same | the same | r51, `make views` |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | the same | r51 |
| Coverage, mutants, faults | 90% lines and branches; 26 of 30, 14 of 20; each fault caught | 100% lines, 98.3% branches; 30 of 30 and 20 of 20 in control; 18 of 18 faults | the same | the same | r51 |
| Bench checks | each listed weakness closed by a check of the bench's own, seen failing once | seven weaknesses of 3.0.1 closed, each check failing on its bad copy (testbench document, Checks) | | | testbench document |
| Timing models and constraints | agree with the signed-off block | models of mode func at most 0.53 ps optimistic; standalone constraints of func, shift and capture within 0.01 ps at each grade; no capture model (`scan_en` held to its budget) | | | r49, r51, `make check-views` |
| CI | about 20 minutes | 29 passed, 0 failed in 18 min 39 s on a clean clone of commit 7c51832 with an empty HOME and 4 threads, alone on the machine; the lock, design and bench run at every level, coverage and mutants at 1.1 GHz, the settle model's runs beside them, and the early sign-off at every level | | | `.ci/run` trial |

## Building and sign-off

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs or the thread count changes; the release was built at 8 threads, the default.

| Command | Result |
|---|---|
| `make bench`, `make bench-periods` | The twelve testbench runs against the reference model at 1.25 ns, or at 1.25, 1.111, 1.0 and 0.909 ns |
| `make bench-sync-settle` | The register-port runs and a random run with the synchronizers' settle model, two seeds at each of the four periods |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `flavours`, `eco`, `final`, `gds` | The stages of the flow under `build/bpu`, each saving a database and a DEF |
| `make signoff` | The whole sign-off of the layout at the three grades, then the project's own checks (SLVT share, floorplan and scan targets, pins, scan shift, spare cells, four-state outputs, power window, the register-port runs with the settle model, the clock gap report, the `scan_en` report of mode capture) and, at each grade, clock insertion with the memory offsets, exception coverage over modes func, shift and capture, and the stage report with its floors |
| `make views`, `make check-views` | GDS, LEF, Liberty of mode func at the slow and fast corners, netlist, SPEF and standalone SDC of each grade, mode (func, shift, capture) and corner, and their comparison with the routed block |
| `make report-scan-enable` | Worst setup and hold of `scan_en` in mode capture by endpoint kind, at SS and FF |
| `make report-power GRADE=...` | The power breakdown by group, unit and clock gate of the grade's last sign-off |
| `make report-clock-gap GRADE=...` | Early and late clock arrival at every register pin of the grade's last sign-off at SS, TT and FF |
| `make ir-feeds GRADE=...`, `make ir-reset-walk-study GRADE=...` | The supply feed study and the drop of the reset walk at the grade's power |
| `CI=true bash .ci/run` | The test command: lock, design and bench at every grade, coverage and mutants at 1.1 GHz, the register-port runs with the settle model, the flow through placement with its checks, equivalence, the early sign-off of every grade and the project's checks with their bad inputs |

Releases 1.0 to 4.0 build from their own commits (aaa6a11, 0b8a8cc, 9043d9a, c880321, 1cd3b28, b9177cf, 20722e0, bb58ba8 and f217350): check one out in a clean clone and run `make signoff` there. The release history is in the integration notes (Releases) and the run records ([runs/README.rst](runs/README.rst)).

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, tables, history, repair, training, clocks and modes, timing exceptions, floorplan, speed grades with the slack of each stage, clock tree, power, spare cells, and the history of each release |
| [Braniewo BPU interface](doc/interface.rst) | Ports, budgets, registers and interface rules |
| [Braniewo BPU integration notes](doc/integration.rst) | Releases, masks and speed bins, pins, clock insertion, power and supply, test modes and scan, spare cells, views, estimates, open items |
| [Braniewo BPU design review](doc/design_review.rst) | Findings of each release, their fixes and tests |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU testbench](tb/README.rst) | Runs, checks and clock periods of the testbench |

## Closed and open

Closed in release 4.0.1 (commit 7c51832, runs r49 to r51): the stuck-at capture cycle and `scan_en` timed as mode capture at every level, passing on the layout of 4.0 with +9.9 ps of `scan_en` hold at FF, so no mask changes (design review, Release 4.0.1); the capture constraints in the hand-off views at each grade and corner, and the exception report over three modes; the figures recorded again at the three levels; the seven weaknesses of the bench that release 3.0.1 listed, each closed by a check of the bench's own seen failing on a bad copy; the settle model's runs in CI; the documents opening on the released design.

Closed in release 4.0 (commit f217350, runs r46 to r48): the 1.1 GHz grade, with every stage at least +27.9 ps at SS against its floor of +20 ps, the snapshot register file's read pins closed for setup and hold together, the register skew at SS (48.6 ps against 52.7 ps), and standard-cell power within 2.1% of release 3.0.

Open:

* At 1.1 GHz every stage keeps +20 ps or more, less than a metal-only change of the size of release 2.2 takes, so such a change may move parts out of the 1.1 GHz bin until the next base layers. The input budgets at SS move by a few ps with any change of the layout, and a later layout or change must be timed in mode capture, whose `scan_en` hold keeps +9.9 ps at FF.
* The clocks stay asynchronous in mode capture, so a capture cycle must pulse only one of the two clocks or mask the `clk` registers loaded from `cfg_clk`; the tester keeps this rule and no check of the block covers it (interface, Modes).
* There is no timing model of mode capture; `scan_en` is held to its budget in the capture constraints only.
* In the first reset cycle a lookup still in its cycle 1 gives the large tables their row, so the walk writes that row and not row 0 there; row 0 is written again within the minimum reset length. The specification states it, and the layout keeps it.
* What the bench still cannot see is listed in the testbench document (Weaknesses found): the read-backs after a reset accept either outcome that the interface allows, the starve counters are held to the model's own totals, and the retire, repair and index checks read only the model. The settle model only ever delays a new value.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The worst setup and hold at every grade are on the snapshot register file's read enable and address from the resolve pins.
* The static drop rests on the project's own feed points, not on the chip's bump map.
* The scan shift check is a zero-delay simulation.
* The rest is listed in the integration notes (Open items).
