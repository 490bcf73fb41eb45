# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs (two banks per table), sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots used to repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights in ring order. The block is built flat in ASAP7, from RTL to GDS and hand-off views by `make`.

One layout serves two speed grades. It is built to a 1.0 ns `clk` and signed off as level `bpu_1000` at 1 GHz and as level `bpu` at 800 MHz, with the same function, registers, pins and outline at both. At 1 GHz the lookup, resolve and prediction budgets keep their share of the period (400, 544 and 496 ps), so the branch unit must deliver a resolve 544 ps after the clock edge. The base layers, those of release 2.1, hold 67 clusters of spare cells (1,369 cells). Release 2.2 is the first change made with them: CONTROL.TRAIN_MISPREDICT_ONLY and ID revision 3 (0x42505503), drawn with 8 spare cells and the metal of 21 nets on the base layers of release 2.1, so that a chip keeps every mask of release 2.1 but those of M1 to M4 and V1 to V3.

![Routed block of release 2.2, run r32](runs/bpu_layout.png)

The outline, fixed at RTL freeze, is 237.6 x 120.96 um (core 233.28 x 116.64 um), with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge.

Version 2.2 is released from commit b9177cf. A clean checkout of it, with an empty `build/` and an empty HOME, ran `make signoff` with the release bars (run r34): it rebuilt release 2.1 from its sources, checked its final DEF against run r31, made the change on it and signed the changed layout off at `bpu_1000-eco` and `bpu-eco`, then ran every check of the project's own at both grades, the comparison of every endpoint with release 2.1 among them. `make views` then wrote the hand-off views, and `make check-views` compared them with the routed block at both grades. The release record is `runs/r32.rst`.

Version 2.1, the base layers of release 2.0 with spare cells and the same RTL, testbench, pins and outline, was released from commit 1cd3b28 (run r31, `runs/r27.rst`). Its final DEF, built at 8 threads, has the SHA-256 `6b482cf1e8f551c254cc956405ce9cc36fdeb1541b0c8771fad8a344ed36c0f0`, which the change of 2.2 checks before it starts. `make signoff-2.1` signs off the base layers of 2.1 from the present sources. Version 2.0 was released from commit c880321 (run r26, `runs/r22.rst`), the 1 GHz grade. Version 1.2 was released from commit 9043d9a (run r21, `runs/r18.rst`), the respin of the base layers after the functional ECO of 1.1. Version 1.1 was released from commit 0b8a8cc (run r17, `runs/r16.rst`), a functional ECO on the routed block of 1.0 that added CONTROL.PREDICT_DISABLE and the revision in ID. Version 1.0 was released from commit aaa6a11 (run r15, `runs/r15.rst`). Each builds from its own commit (see Building).

## Targets and results

Figures of release 2.2 are from run r32, the sign-off of the changed layout at both grades in the project's checkout, which the release run r34 repeated from a clean checkout with the release bars, unless the row says otherwise. Those of release 2.1 are from runs r28 and r31. The memories have typical-only timing views and planned power, so timing and power figures that include them are estimates.

| Target | Specification | 2.2 at 1 GHz (`bpu_1000-eco`) | 2.2 at 800 MHz (`bpu-eco`) | 2.1 (1 GHz; 800 MHz) | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 30 checks passed, the frozen check, goals, record and six faults among them (r34) | the same (r34) | SIGNOFF PASS at both grades with the release bars (r31) | `runs/signoff_r34.txt` |
| Metal-only change | every cell, spare and fill cell of 2.1 in its place and of its master, only wires and vias changed, no signal above M7 | 0 cells added, removed, moved or resized; 21 nets rerouted (the change reports 21); V4 to V8 and M5 to M9 unchanged; the change's wiring on M2 to M4 | the same layout | | sign-off's frozen check and goals, r32 |
| Function | CONTROL bit 2 TRAIN_MISPREDICT_ONLY, ID 0x42505503, nothing else at the pins | 12 runs of the patched testbench against the patched model pass at 1.0 ns, `test=mispredict_only` and `test=regport_phase` among them; the final netlist proved equal to the changed RTL | the same at 1.25 ns | ID 0x42505502, no bit 2 | sign-off bench, equiv and rtl checks, r32 and r33; `make eco-equivalence` |
| Clock | 1.0 ns or 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup +27.9 ps (func, SS), +141.7 ps (TT), +203.9 ps (FF), TNS 0 | +141.9, +255.7, +317.9 ps | +26.8, +141.7, +204.5 ps; +140.8, +255.7, +318.5 ps | r32, r28 |
| Hold | at every corner, 8 ps uncertainty | +9.3 ps (FF, estimate: a register file's read address), +21.6 ps (TT), +33.9 ps (SS), TNS 0 | the same | +9.9, +21.6, +32.9 ps | r32, r28 |
| The change's own paths | within the reserve of 2.1 (specification, Spare cells) | the flag from the sum through the compare to the records +137.9 ps setup at SS (+170.0 before) and +95.8 ps hold at FF; register port paths through the changed nets at least +271.2 ps; hold on every path of the change at least +24.5 ps | the same paths +250 ps | | `make compare-with-2.1`, r32 |
| Every other endpoint | within 1 ps of 2.1 | none moved by more than 1 ps but port paths with the port budgets' reference register (at most 1.3 ps) and endpoints beside a new wire (at most 8.6 ps setup, 3.3 ps hold, listed with the extractor's figures) | the same | | `make compare-with-2.1` at SS and FF, both modes, r32 |
| Port budgets | lookup, resolve and prediction at 40, 54.4 and 49.6% of the period | 400, 544 and 496 ps | 500, 680 and 620 ps | the same | `constraints/bpu_func.sdc` |
| Port registers | within 5% of the period of the mean clock arrival | within 20.9 ps (bar 50 ps) | within 20.9 ps (bar 62.5 ps) | 20.9 ps | sign-off's clock check, r32 |
| Shift mode | 100 MHz | setup +5.55 ns at SS, hold +9.3 ps at FF | the same | +5.55 ns, +9.9 ps | r32 |
| Latency and throughput | 6 cycles, one prediction per cycle | 6 cycles, 1000 predictions per 1000 cycles | the same | the same | bench `test=workload`, r33 |
| Cells | about 50,000, ceiling 100,000 | 41,651 synthesized (release 2.1's netlist); 53,999 functional and 1,369 spare cells, of which 8 now serve the change | the same layout | the same cells | r28, `make report-spares` |
| Spare cells | about 2% of the final cells; what a change leaves at the interface clusters | 1,361 of 1,369 free; the CONTROL and ID cluster keeps 1 of 2 flip-flops, 9 of 10 inverters, 3 of 4 AND2 and no AO22 or strong buffer, the register port decode cluster 1 of 2 AO22, the lookup and prediction clusters all | the same | 1,369 free | `make report-spares`, `make check-spares`, r32 |
| Threshold flavours | SLVT at most 32% of cells | RVT 47,435, LVT 7,874, SLVT 59 (0.11%), spares included | the same | the same | `make check-slvt`, r32 |
| Power | memories at their planned power (2.5 and 1.0 mW at 1 GHz, 2.0 and 0.8 mW at 800 MHz) | 68.27 mW over the workload's 2,000 sustained cycles; leakage 1.306 mW at TT (estimate) | 54.88 mW | 68.27 and 54.88 mW | sign-off power, r32, r28 |
| Static IR drop | within 3% per rail | VDD 1.92% | VDD 1.54% | the same | sign-off drop, r32 |
| Outline | 2:1, long side west to east, 53% at the start, fixed at RTL freeze | die 28,740 um2, 57.9% final | the same | the same | r32 |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal above M7, supply pins on M9 | the same | the same | r32 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | the same | r32 |
| Clock insertion | the windows and skew bounds of 2.0, none raised | within them at SS, TT and FF; the clock nets keep the wiring of 2.1 | the same tree | register skew 66.0 ps at SS, 36.0 ps at FF | `make check-clock-insertion`, r32 |
| Coverage | 90% of lines and branches | 100% of lines, 97.7% of branches on the changed copy with its 12 runs | the same | 100% of lines, 97.7% of branches | r33 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20 (the survivor a constant bit of the reset walk counter, outside the change) | the same | 29 of 30 and 20 of 20 | r33 |
| Faults | each caught by its named run | the five faults of 2.1 carried into the patched copy and the change's own (the bit one cycle late) | | 5 of 5 | sign-off's faults check, r33 |
| Timing models | agree with the signed-off block | at most 0.15 ps optimistic on any arc at SS and FF against the routed block with the sign-off extraction; the pins and arcs of 2.1, values moved by at most 0.76 ps | the same models | at most 0.15 ps optimistic | `make check-views` |
| Standalone SDC | agree with the source constraints | within 0.00 ps of the source constraints, every mode and corner | the same | within 0.00 ps | `make check-views` |
| CI | about 20 minutes | 27 passed, 0 failed in 21 min 22 s on a clean clone of commit f22d175 (21 min 32 s on 6811bb1) with an empty HOME and 4 threads; the changed bench at both grades and the spare check's used-spare cases among them | | 23 passed in 18 min 4 s | `.ci/run` trial |

The block is one level, so flat timing across a hierarchy does not apply.

## Spare cells and the clock tree

![Placed block of release 2.1 by unit, with the spare clusters ringed, run r28 (the placement of release 2.2 is the same)](runs/bpu_units.png)

The picture above shows the standard cells coloured by unit: the record (red) and the recency stack beside the register files at the resolve pins, the history buffer and the trainer's window (orange and pink) in the west against the first RAM column, each large table's logic in the channel between its two banks, and the small tables and the adder tree in the east. The black rings mark the spare clusters: a grid about 20 um apart, a doubled cluster at each group of interface registers, and a few more where a cell stood too far from the grid.

![The change of release 2.2: the 8 spare cells that it uses (black) and its wiring on M2 to M4, run r32](runs/bpu_change.png)

The picture above shows the change of release 2.2: the new register and its gates in the CONTROL and ID cluster at the register port (north, left of the first RAM column), one gate in the register port decode cluster beside it, and the OR gate beside the threshold compare in the east, reached by a buffered wire of 141 um.

Each cluster holds one scan flip-flop, three inverters, one each of NAND2, NOR2, AND2, OR2, AND3, AND4, AO22, OA21 and XOR2, a strong buffer, a hold delay cell, LVT copies of an inverter, a NAND2 and a NOR2, and a tie-low cell that holds every spare input. The doubled clusters at the four groups of interface registers hold twice the change of release 1.1, and a group gets as many of them as it needs for every register to lie within 25 um of one of its own. The stage that places them, `flow/spares.tcl`, finds its grid, macros, halos, regions and interface registers by query, after global placement and ahead of the scan stitching, so the spare flip-flops are clocked by `clk` when the tree is built and sit in the chains. `make check-spares` fails on a spare that is missing, moved or connected to anything but its tie cell, its clock leaf, the scan enable and its chain, and on an interface register beyond the reach of its group's doubled clusters, and CI shows it refusing four bad layouts. For a metal-only change it also takes the change's list of used spares and dont_touch table, holds each used spare to its listed connections and every other spare to these rules, and CI shows it refusing a used spare left out of the list among six bad inputs. The specification describes them and how a metal-only change uses them (Braniewo BPU design specification, Spare cells).

The tree is built again for the new placement and held to the insertion windows and skew bounds of release 2.0, none raised. The skew of 2.0 had two causes. Each memory's clock buffer tapped a register leaf chosen by the memory's corner, which left a long wire on a balanced net, and the tree builder hangs plain register leaves on buffers that also drive clock gates, so those registers arrive a gate's delay early. The first is removed: each memory's buffer now taps the leaf nearest it. The second is not: every remedy tried on this placement widened the spread (run record r27 to r30). With the register port's leaves split as well, the register skew is 66.0 ps at SS and 36.0 ps at FF, down from 68.9 and 40.5 ps, and above the 52.7 ps of release 1.2.

The reserve that a metal-only change would have to live with at 1 GHz is the stage report's, per stage and unit (specification, Spare cells). The resolve side is the tightest: the snapshot read address has +26.8 ps of setup and +9.9 ps of hold (estimates), the record read +29.2 and +18.7 ps, the squash +30.4 and +23.8 ps.

## Slack of each risk and stage

Worst setup slack at SS and hold slack at FF in mode `func`, from `make report-stages` on the final layout with the sign-off extraction at each grade (r28, `runs/stages_r28.txt`), against the same rows of release 2.0 (r25). Hold is the same at both grades. Paths through a memory are estimates, since its timing view is typical only. The last row takes every endpoint that no other row covers, so the report's worst equals sign-off's block worst at each grade, which the report checks within 1 ps. The same report gives each unit's worst setup and hold, which is the reserve of a metal-only change (`runs/reserve_r28.txt`).

| Risk or stage | 1 GHz, setup SS (ps) | Worst setup path at 1 GHz | Hold FF (ps) | 800 MHz, setup SS (ps) | 2.0 at 1 GHz (r25) | 2.0 at 800 MHz (r25) |
|---|---|---|---|---|---|---|
| Risk: recency stack and its restore | +29.2 | `res_tag[2]` to `u_record.restore_fields[2]/D` | +18.7 | +143.2 | +24.3 | +138.3 |
| Risk: tables into the adder tree | +52.1 | `u_sum.partial[21]/QN` to `u_sum.sum[11]/D` | +25.6 | +302.1 | +59.2 | +309.2 |
| Risk: bank select in the RAM read cycle | +304.7 | `u_large_2.column_2[2]/QN` to `u_large_2.weight[2]/D` | +100.1 | +554.7 | +301.5 | +551.5 |
| Cycle 0: lookup input registers | +308.0 | `lkp_pc[15]` to `u_lookup.pc_1[15]/D` | +15.0 | +458.0 | +281.4 | +431.4 |
| Cycle 1: hash, recency stack, RAM inputs, indices | +113.1 | `u_lookup.pc_1[5]/QN` to `small_table[0].u_small.index_2[1]/D` | +16.9 (estimate) | +363.1 | +110.3 | +360.3 |
| Cycle 2: RAM read, column and bank select, snapshot write | +130.3 | `small_table[7].u_small.index_2[4]/QN` to `small_table[7].u_small.weight[2]/D` | +19.0 (estimate) | +380.3 | +147.3 | +397.3 |
| Cycle 3: transfer function, first adder levels | +62.6 | `small_table[15].u_small.weight[5]/QN` to `u_sum.partial[47]/D` | +22.1 | +312.6 | +70.8 | +320.8 |
| Cycle 4: rest of the adder tree | +52.1 | `u_sum.partial[21]/QN` to `u_sum.sum[11]/D` | +21.0 | +302.1 | +59.2 | +309.2 |
| Cycle 5: threshold, prediction registers, history push | +48.2 | `u_record.restore_fields[0]/QN` to `u_history.path[23]/D` | +37.5 | +298.2 | +48.8 | +298.8 |
| Prediction outputs | +172.8 | `u_sum.prd_tag[0]/QN` to `prd_tag[0]` | +51.3 | +298.8 | +208.3 | +334.3 |
| Squash of lookups in flight (live bits) | +30.4 | `res_tag[0]` to `u_lookup.live_3/D` | +23.8 | +144.4 | +23.3 | +137.3 |
| Snapshot read from res_tag | +27.0 (estimate) | `res_tag[5]` to `u_snapshot.u_rf_0.u_rf/raddr_in[5]` | +9.9 (estimate) | +141.0 (estimate) | +27.2 | +141.2 |
| Repair cycle R: resolve pins to the record read | +29.2 | `res_tag[2]` to `u_record.restore_fields[2]/D` | +18.7 | +143.2 | +24.3 | +138.3 |
| Repair cycle R: resolve pins to the snapshot read address | +26.8 (estimate) | `res_valid` to `u_snapshot.u_rf_0.u_rf/ren_in` | +9.9 (estimate) | +140.8 (estimate) | +25.2 | +139.2 |
| Repair cycle R+1: record read to history, stack and counters | +48.2 | `u_record.restore_fields[0]/QN` to `u_history.path[23]/D` | +23.5 | +298.2 | +48.8 | +298.8 |
| Repair cycle R+1: snapshot read data to the recency stack | +564.4 (estimate) | `u_snapshot.u_rf_0.u_rf/rdata_out[41]` to `u_recency.stack[41]/D` | +145.2 (estimate) | +814.4 (estimate) | +535.8 | +785.8 |
| Trainer: record and history window read | +43.6 | `u_record.retire_pointer[5]/QN` to `u_trainer.path_0[16]/D` | +29.8 | +293.6 | +46.9 | +296.9 |
| Register port, cfg_clk to clk | +219.5 | `u_cfg_port.hold_addr[5]/QN` to `u_regs.counter[5].count[12]/D` | no hold check | +469.5 | +249.5 | +499.5 |
| Register port, clk to cfg_clk | +799.3 | `u_regs.read_data[4]/QN` to `u_cfg_port.cfg_rdata[4]/D` | no hold check | +1049.3 | +821.4 | +1071.4 |
| Scan chains (scan inputs) | +275.0 | `scan_in[7]` to `spare_c51_sdff_0/SI` | +12.4 | +425.0 | +290.8 | +440.8 |
| CONTROL.PREDICT_DISABLE to prediction and history | +304.2 | `u_regs.predict_disable/QN` to `u_history.direction[209]/D` | +28.5 | +554.2 | +273.3 | +523.3 |
| Other paths | +26.8 (estimate) | `res_valid` to `u_snapshot.u_rf_0.u_rf/ren_in` | +9.9 (estimate) | +140.8 (estimate) | +24.3 | +138.3 |

On release 2.2 every row of this table lies within 1.1 ps at SS and 1.0 ps at FF of the figures above (run r32, `runs/stages_r32.txt`). The resolve-side and port rows gain up to 1.1 ps of setup because the port budgets count from another reference register, and the register port loses 0.6 ps through the address decodes that the change taps. The paths of the change itself lie in no row's worst path; the flag's path in cycle 5 has +137.9 ps.

At 1.0 ns the resolve side limits the block: the snapshot read address (+26.8 ps, estimate), the record read (+29.2 ps) and the squash of lookups in flight (+30.4 ps) all start at `res_tag` or `res_valid`. The trainer's window read (+43.6 ps) and the reload of cycle R + 1 (+48.2 ps) follow, then the adder tree (+52.1 ps). Against release 2.0 the squash and the record read gained 5 to 7 ps, the adder tree lost 7 ps, and the prediction outputs lost 35.5 ps but keep +172.8 ps.

## Hand-off

| Item | Where | Built or checked by |
|---|---|---|
| RTL and memory models | `rtl/`, `models/` | `make synth`; synthesis first refuses any memory shape not in the macro list |
| Testbench and reference model | `tb/` | `make bench`, `make bench-periods` |
| Constraints by mode, for both grades | `constraints/bpu_func.sdc` (period from `CLK_PERIOD_PS`), `constraints/bpu_shift.sdc` | read by every flow stage and by sign-off |
| Flow library | `flow/`: setup, settings, floorplan, pin plan, scan, power grid, placement regions, placement, spare cells, clock tree, routing, threshold flavours, ECO, final, views | `make floorplan` to `make final` |
| Spare cells | placed by `flow/spares.tcl` in the placement stage | `make check-spares`, `make report-spares` |
| Rebank note | [doc/rebank.rst](doc/rebank.rst) | bench run `test=bank` against the flat reference model |
| Change of release 2.2 | `eco/` (RTL, model and testbench patches), `flow/change.tcl`, `flow/change_points.tcl`, `flow/change_route.tcl`, `flow/change_finish.tcl` | `make eco-layout`, `make eco-equivalence`, `make report-change-survey` |
| GDS | `build/eco/6_final.gds`, `build/eco/views/bpu.gds` (release 2.1: `build/bpu/`) | `make eco-layout`, `make views` |
| LEF, Liberty (slow and fast), netlist, SPEF | `build/eco/views/` (release 2.1: `make views-2.1` in `build/bpu/views/`) | `make views`, compared with the routed block at both grades by `make check-views` |
| SDC of each grade, mode and corner | `build/eco/views/bpu_1000_func_slow.sdc` to `bpu_shift_fast.sdc` | `make views`, compared with the source constraints by `make check-views` |
| Sign-off configurations | release 2.2: `signoff/bpu_1000_eco.toml` (1 GHz), `signoff/bpu_eco.toml` (800 MHz) with their faults in `signoff/bpu_eco_faults.toml`; release 2.1: `signoff/bpu_1000.toml`, `signoff/bpu.toml` with `signoff/bpu_faults.toml`; common tables in `signoff/bpu_tables.toml` | `make signoff`, `make signoff-2.1` |
| Run records | `runs/` | |

## RTL freeze

The RTL was frozen at commit c279f55, after the first full pass through the flow and the whole sign-off. Release 1.1 changed it after freeze for a change request of the core's bring-up, as an ECO on the routed block of 1.0 with the RTL and testbench changes held as patches. Release 1.2 took that change into `rtl/` and `tb/` and built the block again by the whole flow. Releases 2.0 and 2.1 change no RTL: their RTL differs from that of commit c279f55 only by the change of 1.1. The spare cells of 2.1 are a provision of the layout, outside the RTL and the synthesized netlist. Release 2.2 changes the function again after freeze, as a metal-only change on the routed layout of 2.1, with its RTL, model and testbench changes held as patches in `eco/` that `make eco-sources` applies to a copy.

## Building

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in the tools notes, [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs, the thread count or the `clk` period of the build changes. The layout repeats exactly only at a fixed thread count, and the release's final DEF was built at 8 threads, the default. The flow builds to 1.0 ns (`CLK_PERIOD_PS` in `flow/config.mk`). Reports and checks that depend on the period take the grade from `GRADE` (`bpu_1000`, the default, or `bpu`).

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs of release 2.1 against the reference model at 1.25 ns; `make bench-periods` runs them at 1.25, 1.111 and 1.0 ns. With `BUILD=build/eco` the twelve runs of the changed copy |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `flavours`, `eco`, `final`, `gds` | The stages of the flow, each saving a database and a DEF under `build/bpu`. The flavour stage changes the threshold flavour of cells on the paths that still miss and lists each change; the ECO stage repairs setup, hold, slew and capacitance on the routed block where they miss, and reports each change |
| `make signoff` | Release 2.2 from a clean checkout: release 2.1 built and checked against its SHA-256, the change made on it, then the whole sign-off of the changed block at both grades, then the project's own checks (SLVT share, floorplan and scan targets, pins of the pin plan, scan shift through every chain, the spare cells against the placed layout, four-state outputs after reset, the power window of each grade against the testbench) and, at each grade, clock insertion and skew against the windows of release 2.0 and the reports of exception coverage and of the slack of each risk, stage and unit, and the comparison of every endpoint with release 2.1 (`make compare-with-2.1`). `make signoff-2.1` does the same for the base layers of release 2.1 |
| `make views`, `make check-views` (release 2.1: `views-2.1`, `check-views-2.1`) | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each grade, mode and corner, and their comparison with the routed block |
| `make report-spares` | Clusters, spare cells by kind and flavour, distances to the functional cells and interface registers, and the change of release 1.1 mapped onto the spares. With a metal-only change's list of used spares (`SPARE_USED=...`), also the spares used by kind and cluster and those left at each interface cluster |
| `make report-resolve GRADE=...` | Setup of the routed block with the resolve inputs at 680 ps in place of the grade's budget |
| `make ir`, `make ir-feeds`, `make ir-reset-walk`, `make ir-reset-walk-study`, each with `GRADE=...` | The static drop, the supply feed study and the drop during the reset walk, with the memories' planned power of the grade |
| `make pin-table`, `make pin-plan PIN_PLAN_DEF=...` | The pin table of the integration notes, and the pin plan of the floorplan written from a final DEF (release 1.0's, for the plan in `flow/pin_plan.tcl`) |
| `make BUILD=build/eco runs/bpu_layout.png`, `make runs/bpu_change.png`, `make runs/bpu_units.png` | The pictures above, from the final DEF |
| `CI=true bash .ci/run` | The test command: sign-off of lock, design and bench at both grades, coverage and mutants once, the bench at three periods, the flow through placement at 1.0 ns with its checks, equivalence of the placed netlist with the RTL, the early sign-off of both grades, and the project's checks with their bad inputs, the spare check, the power window check and the report step of the slack comparison among them |

Releases 1.0, 1.1, 1.2, 2.0 and 2.1 build from their own commits: `git checkout aaa6a11`, `0b8a8cc`, `9043d9a`, `c880321` or `1cd3b28` in a clean clone, then `make signoff` there. The base layers of 2.1 also build from the present sources (`make signoff-2.1`). Release 1.1's `make signoff` first rebuilds release 1.0 and checks its final DEF against run r15 before it applies the ECO.

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, hashes, tables, history, prediction disable, repair, training, reset, clocks of both grades, timing exceptions, floorplan, speed grades, spare cells and the reserve of a metal-only change |
| [Braniewo BPU interface](doc/interface.rst) | Ports and their budgets at both grades, registers, interface rules, orderings, resets |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU design review](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [Braniewo BPU integration notes](doc/integration.rst) | Pins, clocks and insertion delay, reset sequence, revision and bring-up, power and supply connection at both grades, drop during the reset walk, scan chains, spare cells, views, estimates |
| [Braniewo BPU testbench](tb/README.rst) | Testbench runs and checks, clock periods, prediction disable |
| [Release 2.2 change](eco/README.rst) | The patches of release 2.2, the changed testbench's runs, faults and what was not shown |
| [Runs](runs/README.rst) | Table of runs and their records |

## Closed and open

Closed in version 2.2: the first metal-only change, CONTROL.TRAIN_MISPREDICT_ONLY and ID revision 3, made with 8 spares and the wires of 21 nets on the base layers of release 2.1 and signed off at both grades with the frozen check of base layers, pins, outline and V4 to M9; the spare check with the change's list of used spares and dont_touch table; the comparison of every endpoint's slack with release 2.1; a `cfg_clk` phase sweep in the changed testbench.

Closed in version 2.1: spare cells in the base layers for a metal-only change, with their own check and report; the clock tree built again within the windows and bounds of release 2.0, with the long memory taps removed; the register port's leaves split; a reserve per stage and unit in the stage report; a check of each configuration's power window against the testbench.

Open:

* At 1 GHz the margins are small: setup +27.9 ps at SS on the snapshot read address from `res_valid`, hold +9.3 ps at FF on the read address of a register file from `res_tag[3]`, both estimates through a typical-only memory view. A further metal-only change on the resolve side has about 28 to 31 ps.
* The tree builder still hangs plain register leaves on buffers that drive clock gates, so the register skew is 66.0 ps at SS (bound 70 ps), not the 52.7 ps of release 1.2. Each skew figure also holds a gap of about 23 ps between the early and the late arrival of a single pin at SS, whose cause was not found.
* `u_regs.threshold[0]`, one CONTROL register placed 38.3 um from the others, has a full cluster but not twice the change of release 1.1 within 25 um of itself. The prediction output registers away from the east edge are covered by the grid's clusters, not by their doubled cluster.
* The proof of the changed netlist against the changed RTL goes by way of the changed RTL's own synthesis, because the direct proof with the stages of release 2.1 gave no answer. Sign-off's equiv and rtl checks compare the changed layout with both directly.
* The changed testbench runs the three random seeds in one run to stay within the sign-off command's 12 runs, so its gate-level simulation starts the later seeds from the state that the earlier left, cleared by the resets, not from a random or all-ones state. Some of its new checks were not seen failing (`eco/README.rst`), and no `cfg_clk` edge comes within 4 ps of a `clk` edge in its phase sweep.
* The CONTROL and ID cluster has no AO22 and no strong buffer left after this change, and the register port decode cluster one AO22; a further register-port change takes them from the grid clusters about 10 um further.
* A change's wire beside the clock tree can move the mean clock arrival enough for the constraints to pick another reference register for the port budgets, which moved every port path by about 1.1 ps here.
* The 1 GHz grade holds only with the resolve inputs at 544 ps. With 680 ps the layout of release 2.0 missed by 112.7 ps, so the branch unit must meet the new budget, which the interface states.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The drop in the reset walk rests on a stated reading of the planned power and a bound on the write energy, measured on the layout of release 2.0.
* The static drop rests on the project's own feed points, not on the chip's bump map, and the feed study was not repeated on releases 2.1 and 2.2.
* The scan shift check is a zero-delay simulation, and no capture cycle (`scan_en` at 0, `test_mode` at 1) is timed.
* The testbench of release 2.1 keeps `cfg_clk` at a whole number of `clk` periods; the changed testbench adds a run whose `cfg_clk` drifts through every phase. Both were run at three periods only.
* The flavour stage works on the flow's own timing, and its leakage figures are estimates from the Liberty tables.
