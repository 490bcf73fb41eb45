# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs (two banks per table), sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots used to repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights in ring order. The block is built flat as level `bpu` in ASAP7 at 800 MHz, from RTL to GDS and hand-off views by `make`.

![Routed block, run r14](runs/bpu_layout.png)

The outline is 237.6 x 121.0 um (core 233.3 x 116.6 um), with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

## Targets and results

Figures are from the sign-off command's whole run r14 on the routed block (RTL of commit c279f55, flow and records of commit f758fa9), unless the row says otherwise. The memories have typical-only timing views and planned power, so timing and power figures that include them are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, on the r14 layout with the bench of commit 985dd5b. The bench, coverage, mutant and gate-level checks pass again with the final bench of commit 9bf4d03 | final whole run and function group, `runs/signoff_final.txt` |
| Clock | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +47.7 ps (func, SS) | r14 |
| Hold | at every corner, 8 ps uncertainty | +9.9 ps (FF), +18.9 ps (TT), +30.1 ps (SS) | r14 |
| Shift mode | 100 MHz | setup +5.59 ns at SS, hold as func | r14 |
| Latency | at most 6 cycles, fixed | 6 cycles | bench `test=workload`, r14 |
| Throughput | one prediction per cycle | 1000 predictions per 1000 cycles | bench `test=workload`, r14 |
| Cells | about 50,000 | 40,853 synthesized, 51,881 in the final netlist (fill, decap and taps aside) | r14 |
| Small tables | 8 to 16 | 16, chosen at the first synthesis (about 1,010 cells each) | commit f9def76 |
| SLVT share | at most 32% of cells | 1.42% | `make signoff`, r14 |
| Utilization | 53% at the start | 52.2% at the floorplan, 56.5% final | floorplan check, r14 |
| Outline | 2:1, long side west to east | 233.3 x 116.6 um core | r14 |
| Static IR drop | within 3% per rail | VDD 1.50%, VSS 1.23% at 54.9 mW on the workload (estimate) | r14 |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal above M7, supply pins on M9 | r14 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | r14 |
| CI | about 20 minutes | 12 passed, 0 failed in 8 min 53 s (clean clone of commit a0e23a7, empty HOME) | `.ci/run` trial |
| Coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | final whole run, `runs/signoff_final.txt` |
| Mutants | 26 of 30, 14 of 20 in control | met, one survivor that no test at the pins can see (the walk counter stepping by 3 still visits all 256 rows) | final whole run |

The block is one level, so flat timing across a hierarchy does not apply.

## RTL freeze

The RTL was frozen at commit c279f55, after the first full pass through the flow and the whole sign-off. A later RTL change needs a reason from a report, a review or a failing test.

## Building

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in the tools notes, [tools/README.rst](tools/README.rst). OpenROAD, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs against the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `gds` | The stages, each saving a database and a DEF under `build/bpu` |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and SDC of the routed block |
| `make signoff` | The whole sign-off on the routed block, then the project's own checks: SLVT share, floorplan and scan targets, scan shift through every chain, four-state outputs after reset |
| `CI=true bash .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off and the scan and four-state checks |

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, hashes, tables, history, repair, training, reset, clocks, floorplan |
| [Braniewo BPU interface](doc/interface.rst) | Ports, registers, interface rules, orderings, resets |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU design review](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [Braniewo BPU integration notes](doc/integration.rst) | Notes for chip integration |
| [Braniewo BPU testbench](tb/README.rst) | Testbench runs and checks |
| [Runs](runs/README.rst) | Table of runs and their records |

## Open points

* The locked limits give a planned size of 100,000 cells where the specification says about 50,000. The size check therefore allows up to 150,000 synthesized cells. The row `limit_cells` in `signoff/pending` records this.
* Setup and hold margins are small (+47.7 ps at SS, +9.9 ps at FF). The tightest setup path runs from `res_tag` to the record's restore fields.
* The static drop rests on the project's own feed points, two on each M9 strap 21.6 um apart, and not on the chip's bump map.
* The scan shift check is a zero-delay simulation. It shows that every chain returns its pattern and nothing about shift timing, which the sign-off command times in mode `shift`.
