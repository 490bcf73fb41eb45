# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs (two banks per table), sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots used to repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights in ring order. The block is built flat as level `bpu` in ASAP7 at 800 MHz, from RTL to GDS and hand-off views by `make`.

![Routed block of release 1.2, run r19](runs/bpu_layout.png)

The outline, fixed at RTL freeze, is 237.6 x 120.96 um (core 233.28 x 116.64 um), with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

Version 1.2 is released from commit 9043d9a. It is the respin of the base layers that follows the functional ECO of 1.1: the RTL and testbench of 1.1 are now those of `rtl/` and `tb/`, and the whole flow builds the block from them, with the floorplan, macro places, power grid, outline and pins of 1.0. Its function, registers and ID (0x42505502) are those of 1.1, and no change was made for timing. A clean checkout of the release commit, with an empty `build/` and an empty HOME, ran `make signoff` with the release bars (run r21) to SIGNOFF PASS, and every check of the project's own passed. `make views` then wrote the hand-off views, and `make check-views` compared them with the routed block. The release record is `runs/r18.rst`.

Version 1.1 was released from commit 0b8a8cc (run r17, `runs/r16.rst`), a functional ECO on the routed block of 1.0 that added CONTROL.PREDICT_DISABLE and the revision in ID. Version 1.0 was released from commit aaa6a11 (run r15, `runs/r15.rst`). Both build from their own commits (see Building).

## Targets and results

Figures are from run r21, the clean-checkout `make signoff` of the release commit, unless the row says otherwise. The memories have typical-only timing views and planned power, so timing and power figures that include them are estimates. The column for 1.1 gives run r17.

| Target | Specification | Result, 1.2 (r21) | 1.1 (r17) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 30 checks passed, the five project faults caught | SIGNOFF PASS, 31 checks with the frozen check | `runs/signoff_r21.txt` |
| Pins | those of 1.0 | 183 of 183 signal pins where the pin plan of 1.0 puts them | unchanged by the ECO | `make check-pin-plan`, r21 |
| Clock | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +71.3 ps (func, SS), +207.6 ps (TT), +275.5 ps (FF), TNS 0 | +45.1, +197.9, +267.1 | r21 |
| Hold | at every corner, 8 ps uncertainty | +9.3 ps (FF), +20.2 ps (TT), +33.4 ps (SS), TNS 0 | +9.9, +18.9, +30.1 | r21 |
| Shift mode | 100 MHz | setup +5.58 ns at SS, hold +9.3 ps at FF | +5.59 ns, +9.9 ps | r21 |
| Latency | at most 6 cycles, fixed | 6 cycles | 6 | bench `test=workload`, r21 |
| Throughput | one prediction per cycle | 1000 predictions per 1000 cycles | 1000 | bench `test=workload`, r21 |
| Cells | about 50,000, ceiling 100,000 | 40,768 synthesized, 53,198 in the final netlist (fill, decap and taps aside) | 40,768 and 51,899 | r21 |
| Small tables | 8 to 16 | 16, chosen at the first synthesis (about 1,010 cells each) | 16 | `runs/synthesis.rst` |
| SLVT share | at most 32% of cells | 1.78% | 1.42% | `make signoff`, r21 |
| Outline | 2:1, long side west to east, 53% at the start, fixed at RTL freeze | die 28,740 um2 (goal 28,739 to 28,741), 52.1% at the start, 56.9% final | 52.1%, 56.5% | r21 |
| Static IR drop | within 3% per rail | VDD 1.51%, VSS 1.24% at 55.0 mW on the workload (estimate) | 1.50%, 1.23% at 54.8 mW | r21 |
| Drop in the reset walk | within 3% per rail | at most VDD 1.74% and VSS 1.38%, with the RAMs at four times their planned power (estimate) | not analysed | `make ir-reset-walk-study`, r19 layout |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal above M7, supply pins on M9 | the same | r21 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | r21 |
| Timing exceptions | each with a written reason, none a blanket | 8 a mode; 368 of 28,278 endpoints excepted in func, 10,081 of 28,287 in shift; none covers a same-clock path in func | the same | `make report-exceptions`, r21 |
| Clock insertion, `clk` | figures for the chip | 303.4 to 356.1 ps to registers at SS, 163.7 to 193.4 ps at FF, register skew 52.7 ps at SS | 284.3 to 347.2, 158.1 to 190.1, 62.9 | `make check-clock-insertion`, r21 |
| Coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | the same | r21 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; the one survivor no test at the pins can see (the walk counter stepping by 3 still visits all 256 rows) | the same survivor | r21 |
| Testbench periods | holds at any `clk` period | the twelve runs pass at 1.25, 1.111 and 1.0 ns | 1.25 ns only | `make bench-periods`, CI trial of 9043d9a |
| Timing models | agree with the signed-off block | at most 0.23 ps optimistic on any arc at SS and FF against the routed block with the sign-off extraction; no arc at the asynchronous resets, whose setup arcs were up to 307 ps optimistic in 1.0 and 1.1 | at most 0.2 ps optimistic, resets not compared | `make check-views`, `runs/views.rst` |
| CI | about 20 minutes | 17 passed, 0 failed in 14 min 38 s on a clean clone of commit 9043d9a with an empty HOME and 4 threads, run beside the sign-off of r21 | 18 passed in 19 min 32 s | `.ci/run` trial |

The block is one level, so flat timing across a hierarchy does not apply.

## Slack of each risk and stage

Worst setup slack at SS and hold slack at FF in mode `func`, from `make report-stages` on the final layout of release 1.2 with the sign-off extraction (r21), and the setup slack of the same rows at a 1.0 ns period from `make report-gap` (r19 layout), with the lookup, resolve and prediction budgets at their share of the period (400, 544 and 496 ps) and with the resolve inputs at 680 ps. Paths through a memory are estimates, since its timing view is typical only. The report's block totals equal sign-off's.

| Risk or stage | Setup, SS (ps) | Setup path | Hold, FF (ps) | 1.0 ns, resolve 544 ps | 1.0 ns, resolve 680 ps |
|---|---|---|---|---|---|
| Recency stack and its restore | +83.4 | `res_tag[0]` to `u_record.restore_fields[3]` | +12.6 | -154.2 | -166.6 |
| Tables into the adder tree | +117.4 | `u_sum.partial[1]` to `u_sum.sum[11]` | +41.8 | -132.6 | -132.6 |
| Bank select in the RAM read cycle | +411.1 | `u_large_2.column_2[0]` to `u_large_2.weight[6]` | +103.4 | +161.1 | +161.1 |
| Cycle 0, lookup input registers | +457.5 | `lkp_type[1]` to `u_lookup.type_1[1]` | +14.7 | +307.5 | +307.5 |
| Cycle 1, hash, recency stack, RAM inputs, indices | +95.8 | `u_lookup.pc_1[4]` to `u_recency.stack[120]` | +19.6 (estimate) | -154.2 | -154.2 |
| Cycle 2, RAM read, column and bank select, snapshot write | +288.6 | `small_table[9].u_small.index_2[3]` to `small_table[9].u_small.weight[4]` | +19.9 (estimate) | +38.6 | +38.6 |
| Cycle 3, transfer function, first adder levels | +118.6 | `small_table[11].u_small.weight[4]` to `u_sum.partial[37]` | +21.1 | -131.4 | -131.4 |
| Cycle 4, rest of the adder tree | +117.4 | `u_sum.partial[1]` to `u_sum.sum[11]` | +22.5 | -132.6 | -132.6 |
| Cycle 5, threshold, prediction registers, history push | +102.6 | `u_record.restore_fields[4]` to `u_history.path[5]` | +38.0 | -147.4 | -147.4 |
| Prediction outputs | +311.8 | `u_sum.prd_tag[5]` to `prd_tag[5]` | +51.3 | +185.8 | +185.8 |
| Squash of lookups in flight | +71.3 | `res_tag[0]` to `u_lookup.live_3` | +22.7 | -42.7 | -178.7 |
| Snapshot read from `res_tag` | +132.1 (estimate) | `res_tag[5]` to the `raddr_in[5]` pin of `u_snapshot.u_rf_1` | +12.4 (estimate) | +18.1 (estimate) | -117.9 (estimate) |
| Register port, `cfg_clk` to `clk` | +449.6 | `u_cfg_port.hold_addr[5]` to `u_regs.counter[1].count[0]` | no hold check | +199.6 | +199.6 |
| Register port, `clk` to `cfg_clk` | +1,043.6 | `u_regs.read_data[13]` to `u_cfg_port.cfg_rdata[13]` | no hold check | +793.6 | +793.6 |
| Scan inputs | +367.3 | `scan_in[6]` to `small_table[7].u_small.row[53].value[3]` | +9.3 | +217.3 | +217.3 |
| CONTROL.PREDICT_DISABLE to prediction and history | +403.4 | `u_regs.predict_disable` to `u_history.direction[91]` | +32.0 | +153.4 | +153.4 |

The new placement moved every stage's slack. The resolve side still limits a faster clock: the squash of lookups in flight from `res_tag` (+71.3 ps) fails first, then cycle 1 (+95.8 ps) and cycle 5 (+102.6 ps). At 1.0 ns the lookup pipeline misses by up to 154 ps (cycle 1), the resolve paths by up to 179 ps with the resolve inputs at 680 ps, and with the resolve inputs at 544 ps the block's worst path (-168.0 ps) is the trainer's read of the history window, which no row of the table covers. The specification's plan for the 1 GHz grade (Plan for the 1 GHz speed grade) gives the flavour policy, the repair chain, the placement of the resolve side and the stage balance that would close it. No timing change is made in this release.

## Hand-off

| Item | Where | Built or checked by |
|---|---|---|
| RTL and memory models | `rtl/`, `models/` | `make synth`; synthesis first refuses any memory shape not in the macro list |
| Testbench and reference model | `tb/` | `make bench`, `make bench-periods` |
| Constraints by mode | `constraints/bpu_func.sdc`, `constraints/bpu_shift.sdc` | read by every flow stage and by sign-off |
| Flow library | `flow/`: setup, settings, floorplan, pin plan, scan, power grid, placement, clock tree, routing, ECO, final, views | `make floorplan` to `make final` |
| Rebank note | [doc/rebank.rst](doc/rebank.rst) | bench run `test=bank` against the flat reference model |
| GDS | `build/bpu/6_final.gds`, `build/bpu/views/bpu.gds` | `make gds`, `make views` |
| LEF, Liberty (slow and fast), netlist, SPEF, SDC per mode and corner | `build/bpu/views/` | `make views`, compared with the routed block by `make check-views` |
| Sign-off configuration | `signoff/bpu.toml` | `make signoff` |
| Run records | `runs/` | |

## RTL freeze

The RTL was frozen at commit c279f55, after the first full pass through the flow and the whole sign-off. Release 1.1 changed it after freeze for a change request of the core's bring-up, as an ECO on the routed block of 1.0 with the RTL and testbench changes held as patches. Release 1.2 takes that change into `rtl/` and `tb/` and builds the block again by the whole flow. Its RTL differs from that of commit c279f55 only by the change of 1.1.

## Building

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in the tools notes, [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs or the thread count changes. The layout repeats exactly only at a fixed thread count, and the release's final DEF was built at 8 threads, the default.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs against the reference model at 1.25 ns; `make bench-periods` runs them at 1.25, 1.111 and 1.0 ns |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | The stages of the flow, each saving a database and a DEF under `build/bpu`. The ECO stage repairs setup, hold, slew and capacitance on the routed block where they miss, and reports each change |
| `make signoff` | Everything from a clean checkout, the whole sign-off on the routed block, then the project's own checks (SLVT share, floorplan and scan targets, pins of the pin plan, scan shift through every chain, four-state outputs after reset, clock insertion and skew) and the reports of exception coverage and of the slack of each risk and stage |
| `make views`, `make check-views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each mode and corner, and their comparison with the routed block |
| `make report-gap` | The slack of each risk and stage at a 1.0 ns period, for the plan of the next speed grade |
| `make ir-feeds`, `make ir-reset-walk`, `make ir-reset-walk-study`, `make pin-table` | The supply feed study, the drop during the reset walk and the pin table of the integration notes |
| `make pin-plan PIN_PLAN_DEF=...` | The pin plan of the floorplan, written from a final DEF (release 1.0's, for the plan in `flow/pin_plan.tcl`) |
| `CI=true bash .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the bench at three periods, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, and the project's checks with their bad inputs |

Releases 1.0 and 1.1 build from their own commits: `git checkout aaa6a11` or `git checkout 0b8a8cc` in a clean clone, then `make signoff` there. Release 1.1's `make signoff` first rebuilds release 1.0 and checks its final DEF against run r15 before it applies the ECO.

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, hashes, tables, history, prediction disable, repair, training, reset, clocks, timing exceptions, floorplan, plan for the 1 GHz grade |
| [Braniewo BPU interface](doc/interface.rst) | Ports, registers, interface rules, orderings, resets |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU design review](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [Braniewo BPU integration notes](doc/integration.rst) | Pins, clocks and insertion delay, reset sequence, revision and bring-up, supply connection, drop during the reset walk, scan chains, views, estimates |
| [Braniewo BPU testbench](tb/README.rst) | Testbench runs and checks, clock periods, prediction disable |
| [Runs](runs/README.rst) | Table of runs and their records |

## Closed and open

Closed in version 1.2: the RTL and testbench of 1.1 in `rtl/` and `tb/`, built by the whole flow with the pins of 1.0 and signed off; a testbench that holds at any `clk` period; the stage report taking its port budgets as sign-off does, within 1 ps; the drop during the reset walk; the gap of each stage at 1 GHz, with a plan in the specification.

Open:

* Hold margin is small (+9.3 ps at FF, on a scan input in mode `func`), and 0.6 ps below that of 1.1. Setup has +71.3 ps at SS.
* The clock tree of 1.2 is one buffer level deeper on its latest gated branches than that of 1.1, so insertion at SS is 8 to 24 ps later. The integration notes give the new figures, and a chip balanced to those of 1.1 must be balanced again.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The drop in the reset walk rests on a stated reading of the planned power (one lookup a cycle) and a bound on the write energy.
* The static drop rests on the project's own feed points, two on each of every other M9 strap, 21.6 um apart, and not on the chip's bump map. The project's own analysis reads `VDD` 0.32 points below sign-off's, for a cause not found, and its figures are scaled by 1.27.
* The scan shift check is a zero-delay simulation, and no capture cycle (`scan_en` at 0, `test_mode` at 1) is timed.
* The testbench keeps `cfg_clk` at a whole number of `clk` periods (9.999 ns at 1.111 ns), so the two clocks never drift against each other, and it was run at three periods only. It takes the cycle of a CONTROL write from the reference model, checks only the newest history bit directly, and no CONTROL write waits through `rst_n`.
* The 1 GHz study times setup only, and estimates leakage from the Liberty tables.
* The standalone SDC files differ from the source constraints by up to 4.3 ps at SS and 1.8 ps at FF on the lookup, resolve and prediction ports, because the views session, timed in the place-and-route tool, takes its port budgets from another register near the mean clock arrival than sign-off.
