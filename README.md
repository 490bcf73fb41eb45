# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs (two banks per table), sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots used to repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights in ring order. The block is built flat as level `bpu` in ASAP7 at 800 MHz, from RTL to GDS and hand-off views by `make`.

![Routed block of release 1.1, run r17](runs/bpu_layout.png)

The outline, fixed at RTL freeze, is 237.6 x 120.96 um (core 233.28 x 116.64 um), with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

Version 1.1 is released from commit 0b8a8cc. It adds CONTROL.PREDICT_DISABLE, which makes every prediction not taken for the core's bring-up, and the block's revision in the low byte of ID (0x42505502). It was made as a functional ECO on the routed block of version 1.0: 18 cells were added on sites that filler cells gave up, no cell of 1.0 was moved, removed or resized, and 38 nets were routed. A clean checkout of the release commit, with an empty `build/`, ran `make signoff` with the release bars (run r17) to SIGNOFF PASS, the frozen check included, and every check of the project's own passed. `make views` then wrote the hand-off views. Nothing is pending. The release record is `runs/r16.rst`.

Version 1.0 was released from commit aaa6a11 (run r15, `runs/r15.rst`). Its RTL and testbench are still those of `rtl/` and `tb/`, and this checkout rebuilds its final DEF to the bit, which `make eco-base` checks against run r15's SHA-256. It also builds from its own commit (see Building).

## Targets and results

Figures are from run r17, the clean-checkout `make signoff` of the release commit, unless the row says otherwise. The memories have typical-only timing views and planned power, so timing and power figures that include them are estimates. The column for 1.0 gives run r15.

| Target | Specification | Result, 1.1 (r17) | 1.0 (r15) | Source |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 31 checks passed, the five project faults caught | SIGNOFF PASS, 30 checks | `runs/signoff_r17.txt` |
| Frozen layout | placement, pins and outline of 1.0 kept | 18 cells added, 0 removed, 0 resized, 0 moved, 38 nets routed | - | frozen check, r17 |
| Clock | 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup slack +45.1 ps (func, SS), +197.9 ps (TT), +267.1 ps (FF), TNS 0 | +47.7, +198.0, +268.0 | r17 |
| Hold | at every corner, 8 ps uncertainty | +9.9 ps (FF), +18.9 ps (TT), +30.1 ps (SS), TNS 0 | the same | r17 |
| Shift mode | 100 MHz | setup +5.59 ns at SS, hold +9.9 ps at FF | the same | r17 |
| Latency | at most 6 cycles, fixed | 6 cycles | 6 | bench `test=workload`, r17 |
| Throughput | one prediction per cycle | 1000 predictions per 1000 cycles | 1000 | bench `test=workload`, r17 |
| Cells | about 50,000, ceiling 100,000 | 40,768 synthesized from the changed RTL, 51,899 in the final netlist (fill, decap and taps aside) | 40,853 and 51,881 | r17 |
| Small tables | 8 to 16 | 16, chosen at the first synthesis (about 1,010 cells each) | 16 | `runs/synthesis.rst` |
| SLVT share | at most 32% of cells | 1.42% | 1.42% | `make signoff`, r17 |
| Outline | 2:1, long side west to east, 53% at the start, fixed at RTL freeze | die 28,740 um2 (goal 28,739 to 28,741), 52.1% at the start, 56.5% final | the same | r17 |
| Static IR drop | within 3% per rail | VDD 1.50% at 54.8 mW on the workload (estimate) | 1.50% at 54.9 mW | r17 |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal above M7, supply pins on M9 | the same | r17 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | r17 |
| Timing exceptions | each with a written reason, none a blanket | 8 a mode; 368 of 28,278 endpoints excepted in func, 10,081 of 28,287 in shift; none covers a same-clock path in func | 367 and 10,080 | `make report-exceptions`, r17 |
| Clock insertion, `clk` | figures for the chip | 284.3 to 347.2 ps to registers at SS, 158.1 to 190.1 ps at FF, register skew 62.9 ps at SS | the same | `make check-clock-insertion`, r17 |
| Coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | the same | r17 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; the one survivor no test at the pins can see (the walk counter stepping by 3 still visits all 256 rows) | the same survivor | r17 |
| Timing models | agree with the signed-off block | at most 0.2 ps optimistic on any arc, at SS and FF, against the routed block with the sign-off extraction; SPEF view equal to sign-off's | up to 7.3 ps optimistic for hold | `runs/views.rst` |
| CI | about 20 minutes | 18 passed, 0 failed in 19 min 32 s on a clean clone of commit 0b8a8cc with an empty HOME, run beside the sign-off of r17 | 14 passed in 8 min 46 s | `.ci/run` trial |

The whole flow was also run once on the changed RTL to the final database (`make eco-full-flow`, run r16 on commit e73ed92): 52,722 cells, setup +57.6 ps and hold +13.6 ps by the flow's own extraction (which gave +40.6 and +7.8 ps on release 1.0), 0 router markers. It is the start of the next release of the base layers and is not signed off.

The block is one level, so flat timing across a hierarchy does not apply.

## Slack of each risk and stage

Worst setup slack at SS and hold slack at FF in mode `func`, from `make report-stages` on the final layout of release 1.1 with the sign-off extraction (r17). Paths through a memory are estimates, since its timing view is typical only. The report's block totals lie within 1.4 ps of sign-off's, because the two timers take the port budgets from different registers near the mean clock arrival.

| Risk or stage | Setup, SS (ps) | Setup path | Hold, FF (ps) | Hold path |
|---|---|---|---|---|
| Recency stack and its restore | +46.5 | `res_tag[0]` to `u_record.restore_fields[0]` | +33.3 | `res_taken` to `u_record.restore_taken` |
| Tables into the adder tree | +105.8 | `u_sum.partial[10]` to `u_sum.sum[11]` | +34.8 | `u_sum.partial[30]` to `u_sum.sum[0]` |
| Bank select in the RAM read cycle | +384.3 | `u_large_2.column_2[2]` to `u_large_2.weight[0]` | +100.5 | `u_large_0.column_2[3]` to `u_large_0.weight[0]` |
| Cycle 0, lookup input registers | +397.2 | `lkp_type[1]` to `u_lookup.type_1[1]` | +22.5 | `lkp_pc[10]` to `u_lookup.pc_1[10]` |
| Cycle 1, hash, recency stack, RAM inputs, indices | +170.4 | `u_lookup.pc_1[18]` to `small_table[0].u_small.index_2[2]` | +18.1 (estimate) | `u_large_1.row_buffer[41]` to the `wd_in[41]` pin of `u_large_1.u_bank_0` |
| Cycle 2, RAM read, column and bank select, snapshot write | +314.4 | `small_table[7].u_small.index_2[2]` to `small_table[7].u_small.weight[2]` | +17.5 (estimate) | `u_recency.stack[22]` to the `wdata_in[22]` pin of `u_snapshot.u_rf_0` |
| Cycle 3, transfer function, first adder levels | +121.8 | `small_table[4].u_small.weight[4]` to `u_sum.partial[27]` | +29.5 | `u_lookup.path_3[0]` to `u_lookup.path_4[0]` |
| Cycle 4, rest of the adder tree | +105.8 | `u_sum.partial[10]` to `u_sum.sum[11]` | +30.4 | `u_lookup.path_4[0]` to `u_lookup.path_5[0]` |
| Cycle 5, threshold, prediction registers, history push | +85.2 | `u_record.restore_fields[5]` to `u_history.history[57]` | +33.7 | `u_lookup.tag_5[3]` to `u_lookup.tag_6[3]` |
| Prediction outputs | +218.1 | `u_sum.prd_tag[1]` to `prd_tag[1]` | +50.7 | `u_sum.prd_valid` to `prd_valid` |
| Squash of lookups in flight | +54.9 | `res_tag[3]` to `u_lookup.live_5` | +26.8 | `lkp_valid` to `u_lookup.live_1` |
| Snapshot read from `res_tag` | +84.2 (estimate) | `res_tag[4]` to the `raddr_in[4]` pin of `u_snapshot.u_rf_0` | +28.2 (estimate) | `res_tag[5]` to the `raddr_in[5]` pin of `u_snapshot.u_rf_1` |
| Register port, `cfg_clk` to `clk` | +301.3 | `u_cfg_port.hold_addr[4]` to `u_regs.counter[8].count[30]` | no hold check | asynchronous crossing |
| Register port, `clk` to `cfg_clk` | +1,067.6 | `u_regs.read_data[9]` to `u_cfg_port.cfg_rdata[9]` | no hold check | asynchronous crossing |
| Scan inputs | +388.1 | `scan_in[1]` to `u_regs.read_data[25]` | +9.9 | `scan_in[8]` to `u_cfg_reset_sync.stage_1` |
| CONTROL.PREDICT_DISABLE to prediction and history (new in 1.1) | +388.1 | `u_regs.predict_disable` to `u_history.direction[58]` | +68.8 | `u_regs.predict_disable` to the scan input of `u_update_queue.entries[0]` |

The ECO left every stage within 1.5 ps of release 1.0. The resolve side limits a faster clock. The restore of the recency stack from `res_tag` (+46.5 ps, 3.7% of the period) fails first, then the squash of lookups in flight (+55 ps) and the snapshot read (+84 ps), all under the fixed 680 ps resolve budget. Of the lookup pipeline, cycle 5 (+85 ps) is the next limit, then the adder tree of cycle 4 (+106 ps). The new register's paths have over 380 ps of setup slack, and the gate that it adds on the direction leaves cycle 5 where it was.

## Hand-off

The hand-off of release 1.1 is built in `build/eco`; that of release 1.0 in `build/bpu`.

| Item | Where | Built or checked by |
|---|---|---|
| RTL and memory models | `rtl/` (release 1.0), `eco/predict_disable_rtl.patch` (the change of 1.1), `models/` | `make synth` for 1.0, `make eco-synth` for 1.1; synthesis first refuses any memory shape not in the macro list |
| Testbench and reference model | `tb/` (1.0), `eco/predict_disable_bench.patch` (1.1) | `make bench`; the patched copy in `build/eco/src` |
| Constraints by mode | `constraints/bpu_func.sdc`, `constraints/bpu_shift.sdc` | read by every flow stage and by sign-off |
| Flow library | `flow/`: setup, settings, floorplan, scan, power grid, placement, clock tree, routing, ECO, functional ECO (`flow/change.tcl`), final, views | `make floorplan` to `make final`, `make eco-layout` |
| Rebank note | [doc/rebank.rst](doc/rebank.rst) | bench run `test=bank` against the flat reference model |
| GDS | `build/eco/6_final.gds`, `build/eco/views/bpu.gds` | `make eco-layout`, `make views` |
| LEF, Liberty (slow and fast), netlist, SPEF, SDC per mode and corner | `build/eco/views/` | `make views` |
| Sign-off configurations | `signoff/bpu_eco.toml` (1.1, with the frozen check against 1.0), `signoff/bpu.toml` (1.0) | `make signoff`, `make signoff-1.0` |
| Run records | `runs/` | |

## RTL freeze

The RTL was frozen at commit c279f55, after the first full pass through the flow and the whole sign-off, and `rtl/` has not changed since. Release 1.1 changes the RTL after freeze for a change request of the core's bring-up (prediction disable and a revision in ID). As a block whose layout is frozen is changed, the change is an ECO: the RTL, model and testbench changes are patches in `eco/` that make applies to a copy in `build/eco/src`, and the layout is release 1.0's routed block changed by `flow/change.tcl`.

## Building

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in the tools notes, [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs or the thread count changes. The layout repeats exactly only at a fixed thread count, and release 1.0's final DEF was built at 8 threads, the default.

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs of release 1.0 against its reference model |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`, `gds` | The stages of release 1.0, each saving a database and a DEF under `build/bpu`. The ECO stage repairs setup, hold, slew and capacitance on the routed block where they miss, and reports each change |
| `make eco-sources`, `eco-synth` | The sources of release 1.1 in `build/eco/src`, and their synthesis |
| `make eco-base` | Release 1.0's final layout, rebuilt, and stopped unless its DEF has the SHA-256 of run r15 |
| `make eco-layout` | The functional ECO on that layout (`build/eco/5_3_change.odb`), the ECO stage, extraction and GDS of release 1.1 |
| `make eco-equivalence` | The final netlist of release 1.1 proved equal to the changed RTL |
| `make eco-full-flow` | The whole flow on the changed RTL to the final database, in `build/eco-full` |
| `make views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each mode and corner of release 1.1 (`make views-1.0` for 1.0) |
| `make signoff` | Everything of release 1.1 from a clean checkout, the whole sign-off on its routed block, then the project's own checks (SLVT share, floorplan and scan targets, scan shift through every chain, four-state outputs after reset, clock insertion and skew) and the reports of exception coverage and of the slack of each risk and stage |
| `make signoff-1.0` | The same for release 1.0, with `signoff/bpu.toml` |
| `make ir-feeds`, `make pin-table` | The supply feed study and the pin table of the integration notes |
| `CI=true bash .ci/run` | The test command: sign-off of lock, design, bench, coverage and mutants of both releases, the flow through placement with its checks, equivalence of the placed netlist with the RTL, the early sign-off, the project's checks with their bad inputs, and the ECO of release 1.1 with its equivalence |

Release 1.0 is also built from its own commit: `git checkout aaa6a11` in a clean clone, then `make signoff` there.

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, hashes, tables, history, prediction disable, repair, training, reset, clocks, timing exceptions, floorplan |
| [Braniewo BPU interface](doc/interface.rst) | Ports, registers, interface rules, orderings, resets |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU design review](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [Braniewo BPU integration notes](doc/integration.rst) | Pins, clocks and insertion delay, reset sequence, revision and bring-up, supply connection, scan chains, views, estimates |
| [Braniewo BPU testbench](tb/README.rst) | Testbench runs and checks, and what the patched bench of 1.1 adds |
| [Runs](runs/README.rst) | Table of runs and their records |

## Closed and open

Closed in version 1.1: the prediction disable and the revision, as a functional ECO that keeps every cell of 1.0 in place and passes the frozen check; the views' parasitics and timing models from the extraction that signs off.

Open:

* Setup and hold margins are small (+45.1 ps at SS, +9.9 ps at FF). The tightest setup path runs from `res_tag` to the record's restore fields. Setup fell by 2.6 ps from 1.0 on the same path, because the port budget is now taken from another register near the mean clock arrival.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates.
* The static drop rests on the project's own feed points, two on each of every other M9 strap, 21.6 um apart, and not on the chip's bump map. The integration notes give the drop with fewer feeds from the project's own analysis, whose `VDD` figures read 0.32 points lower than sign-off's.
* The standalone SDC files agree with the source constraints within 0.7 ps on the layout of 1.1 (2.1 ps on that of 1.0), because the views session takes the port budgets from another register near the mean clock arrival than a timer reading the source constraints does. Another layout may show about 2 ps again.
* The scan shift check is a zero-delay simulation. It shows that every chain returns its pattern and nothing about shift timing, which the sign-off command times in mode `shift`. No capture cycle (`scan_en` at 0, `test_mode` at 1) is timed.
* The drop during the reset walk, in which all eight RAMs write in every cycle, was not analysed.
* The testbench takes the cycle of a CONTROL write from the reference model's register access, not from a synchronizer model of its own, and checks only the newest history bit directly.
