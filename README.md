# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs (two banks per table), sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots used to repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights in ring order. The block is built flat as level `bpu` in ASAP7 at 800 MHz, from RTL to GDS and hand-off views by `make`.

![Routed block, run r15](runs/bpu_layout.png)

The outline, fixed at RTL freeze, is 237.6 x 120.96 um (core 233.28 x 116.64 um), with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

Version 1.0 is released from commit aaa6a11. A clean checkout of that commit, with an empty `build/`, ran `make signoff` with the release bars (run r15) to SIGNOFF PASS, and every check of the project's own passed. `make views` then wrote the hand-off views. Nothing is pending. The release record is `runs/r15.rst`.

## Targets and results

Figures are from run r15, the clean-checkout `make signoff` of commit aaa6a11, unless the row says otherwise. Its routed block is identical to that of run r14 (same DEF and netlist). The memories have typical-only timing views and planned power, so timing and power figures that include them are estimates.

| Target | Specification | Result | Source |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 30 checks passed, the four project faults caught | r15, `runs/signoff_r15.txt` |
| Clock | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +47.7 ps (func, SS), +198.0 ps (TT), +268.0 ps (FF), TNS 0 | r15 |
| Hold | at every corner, 8 ps uncertainty | +9.9 ps (FF), +18.9 ps (TT), +30.1 ps (SS), TNS 0 | r15 |
| Shift mode | 100 MHz | setup +5.59 ns at SS, hold +9.9 ps at FF | r15 |
| Latency | at most 6 cycles, fixed | 6 cycles | bench `test=workload`, r15 |
| Throughput | one prediction per cycle | 1000 predictions per 1000 cycles | bench `test=workload`, r15 |
| Cells | about 50,000, ceiling 100,000 | 40,853 synthesized, 51,881 in the final netlist (fill, decap and taps aside) | r15 |
| Small tables | 8 to 16 | 16, chosen at the first synthesis (about 1,010 cells each) | `runs/synthesis.rst` |
| SLVT share | at most 32% of cells | 1.42% | `make signoff`, r15 |
| Outline | 2:1, long side west to east, 53% at the start, fixed at RTL freeze | die 28,740 um2 (goal 28,739 to 28,741), 52.2% at the floorplan, 56.5% final | r15 |
| Static IR drop | within 3% per rail | VDD 1.50%, VSS 1.23% at 54.9 mW on the workload (estimate) | r15 |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal above M7, supply pins on M9 | r15 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | r15 |
| Timing exceptions | each with a written reason, none a blanket | 8 a mode; 367 of 28,276 endpoints excepted in func, 10,080 of 28,285 in shift; none covers a same-clock path in func | `make report-exceptions`, r15; specification, Timing exceptions |
| Clock insertion, `clk` | figures for the chip | 284.3 to 347.2 ps to registers at SS, 158.1 to 190.1 ps at FF, register skew 62.9 ps at SS | `make check-clock-insertion`, r15 |
| Coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | r15 |
| Mutants | 26 of 30, 14 of 20 in control | met, one survivor that no test at the pins can see (the walk counter stepping by 3 still visits all 256 rows) | r15 |
| CI | about 20 minutes | 14 passed, 0 failed in 8 min 46 s on a clean clone of commit 79c9a99 (the release's code and build files) with an empty HOME | `.ci/run` trial |

The block is one level, so flat timing across a hierarchy does not apply.

## Slack of each risk and stage

Worst setup slack at SS and hold slack at FF in mode `func`, from `make report-stages` on the final layout with the sign-off extraction (r15). Paths through a memory are estimates, since its timing view is typical only.

| Risk or stage | Setup, SS (ps) | Setup path | Hold, FF (ps) | Hold path |
|---|---|---|---|---|
| Recency stack and its restore | +48.0 | `res_tag[0]` to `u_record.restore_fields[0]` | +33.3 | `res_taken` to `u_record.restore_taken` |
| Tables into the adder tree | +105.7 | `u_sum.partial[10]` to `u_sum.sum[11]` | +34.8 | `u_sum.partial[30]` to `u_sum.sum[0]` |
| Bank select in the RAM read cycle | +384.3 | `u_large_2.column_2[2]` to `u_large_2.weight[0]` | +99.2 | `u_large_0.column_2[3]` to `u_large_0.weight[0]` |
| Cycle 0, lookup input registers | +398.7 | `lkp_type[1]` to `u_lookup.type_1[1]` | +22.5 | `lkp_pc[10]` to `u_lookup.pc_1[10]` |
| Cycle 1, hash, recency stack, RAM inputs, indices | +170.4 | `u_lookup.pc_1[18]` to `small_table[0].u_small.index_2[2]` | +18.0 (estimate) | `u_large_1.row_buffer[41]` to the `wd_in[41]` pin of `u_large_1.u_bank_0` |
| Cycle 2, RAM read, column and bank select, snapshot write | +314.5 | `small_table[7].u_small.index_2[2]` to `small_table[7].u_small.weight[2]` | +17.5 (estimate) | `u_recency.stack[22]` to the `wdata_in[22]` pin of `u_snapshot.u_rf_0` |
| Cycle 3, transfer function, first adder levels | +121.8 | `small_table[4].u_small.weight[4]` to `u_sum.partial[27]` | +29.5 | `u_lookup.path_3[0]` to `u_lookup.path_4[0]` |
| Cycle 4, rest of the adder tree | +105.7 | `u_sum.partial[10]` to `u_sum.sum[11]` | +30.4 | `u_lookup.path_4[0]` to `u_lookup.path_5[0]` |
| Cycle 5, threshold, prediction registers, history push | +85.2 | `u_record.restore_fields[5]` to `u_history.history[57]` | +33.7 | `u_lookup.tag_5[3]` to `u_lookup.tag_6[3]` |
| Prediction outputs | +216.6 | `u_sum.prd_tag[1]` to `prd_tag[1]` | +50.7 | `u_sum.prd_valid` to `prd_valid` |
| Squash of lookups in flight | +56.4 | `res_tag[3]` to `u_lookup.live_5` | +26.8 | `lkp_valid` to `u_lookup.live_1` |
| Snapshot read from `res_tag` | +85.7 (estimate) | `res_tag[4]` to the `raddr_in[4]` pin of `u_snapshot.u_rf_0` | +28.2 (estimate) | `res_tag[5]` to the `raddr_in[5]` pin of `u_snapshot.u_rf_1` |
| Register port, `cfg_clk` to `clk` | +312.1 | `u_cfg_port.hold_addr[4]` to `u_regs.counter[8].count[30]` | no hold check | asynchronous crossing |
| Register port, `clk` to `cfg_clk` | +1,067.7 | `u_regs.read_data[9]` to `u_cfg_port.cfg_rdata[9]` | no hold check | asynchronous crossing |
| Scan inputs | +389.6 | `scan_in[1]` to `u_regs.read_data[25]` | +9.9 | `scan_in[8]` to `u_cfg_reset_sync.stage_1` |

The resolve side limits a faster clock. The restore of the recency stack from `res_tag` (+48 ps, 3.8% of the period) fails first, then the squash of lookups in flight (+56 ps) and the snapshot read (+86 ps), all under the fixed 680 ps resolve budget. Of the lookup pipeline, cycle 5 (+85 ps) is the next limit, then the adder tree of cycle 4 (+106 ps).

## Hand-off

| Item | Where | Built or checked by |
|---|---|---|
| RTL and memory models | `rtl/`, `models/` | `make synth`, which first refuses any memory shape not in the macro list |
| Testbench and reference model | `tb/` | `make bench` |
| Constraints by mode | `constraints/bpu_func.sdc`, `constraints/bpu_shift.sdc` | read by every flow stage and by sign-off |
| Flow library | `flow/`: setup, settings, floorplan, scan, power grid, placement, clock tree, routing, ECO, final, views | `make floorplan`, `place`, `cts`, `route`, `eco`, `final` |
| Rebank note | [doc/rebank.rst](doc/rebank.rst) | bench run `test=bank` against the flat reference model |
| GDS | `build/bpu/6_final.gds`, `build/bpu/views/bpu.gds` | `make gds`, `make views` |
| LEF, Liberty (slow and fast), netlist, SPEF, SDC per mode and corner | `build/bpu/views/` | `make views` |
| Sign-off configuration | `signoff/` | `make signoff` |
| Run records | `runs/` | |

## RTL freeze

The RTL was frozen at commit c279f55, after the first full pass through the flow and the whole sign-off. It has not changed since. A later RTL change needs a reason from a report, a review or a failing test.

## Building

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in the tools notes, [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs changes.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs against the reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | The stages, each saving a database and a DEF under `build/bpu`. The ECO stage repairs setup, hold, slew and capacitance on the routed block where they miss, and reports each change |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each mode and corner |
| `make signoff` | Everything above from a clean checkout, the whole sign-off on the routed block, then the project's own checks (SLVT share, floorplan and scan targets, scan shift through every chain, four-state outputs after reset, clock insertion and skew) and the reports of exception coverage and of the slack of each risk and stage |
| `make ir-feeds`, `make pin-table` | The supply feed study and the pin table of the integration notes |
| `CI=true bash .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, and the project's checks with their bad inputs |

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, hashes, tables, history, repair, training, reset, clocks, timing exceptions, floorplan |
| [Braniewo BPU interface](doc/interface.rst) | Ports, registers, interface rules, orderings, resets |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU design review](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [Braniewo BPU integration notes](doc/integration.rst) | Pins, clocks and insertion delay, reset sequence, supply connection, scan chains, views, estimates |
| [Braniewo BPU testbench](tb/README.rst) | Testbench runs and checks |
| [Runs](runs/README.rst) | Table of runs and their records |

## Closed and open

Closed in version 1.0: the outline fixed as a setting at RTL freeze and held by the limits, every timing exception counted and reasoned, the ECO stage, the standalone views, the clock insertion check, the project faults of the rebank, and a signed-off clean rebuild.

Open:

* Setup and hold margins are small (+47.7 ps at SS, +9.9 ps at FF). The tightest setup path runs from `res_tag` to the record's restore fields.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates.
* The static drop rests on the project's own feed points, two on each of every other M9 strap, 21.6 um apart, and not on the chip's bump map. The integration notes give the drop with fewer feeds from the project's own analysis, whose `VDD` figures read 0.32 points lower than sign-off's.
* The timing models and the SPEF view come from the layout's extraction, which gives about 11% more wire capacitance than the sign-off extraction. The models are therefore up to 8 ps pessimistic for setup and up to 3.6 ps optimistic for hold at the fast corner.
* The scan shift check is a zero-delay simulation. It shows that every chain returns its pattern and nothing about shift timing, which the sign-off command times in mode `shift`. No capture cycle (`scan_en` at 0, `test_mode` at 1) is timed.
* The drop during the reset walk, in which all eight RAMs write in every cycle, was not analysed.
