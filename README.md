# Braniewo BPU

The Braniewo BPU is the conditional branch direction predictor of one server core: a multiperspective perceptron that takes one lookup per cycle from the fetch unit and returns its prediction exactly six cycles later. Four large tables of 8-bit weights sit in eight 256x64 SRAMs (two banks per table), sixteen small tables of 6-bit weights sit in flip-flops, and two 64x64 register files hold the recency-stack snapshots used to repair the speculative history after a mispredict. Resolves from the branch unit repair the history and train the weights in ring order. The block is built flat in ASAP7, from RTL to GDS and hand-off views by `make`.

One layout serves two speed grades. It is built to a 1.0 ns `clk` and signed off as level `bpu_1000` at 1 GHz and as level `bpu` at 800 MHz, with the same function, registers, pins and outline at both. At 1 GHz the lookup, resolve and prediction budgets keep their share of the period (400, 544 and 496 ps), so the branch unit must deliver a resolve 544 ps after the clock edge.

![Routed block of release 2.0, run r25](runs/bpu_layout.png)

![Placed block of release 2.0 by unit, run r25](runs/bpu_units.png)

The outline, fixed at RTL freeze, is 237.6 x 120.96 um (core 233.28 x 116.64 um), with the lookup and resolve pins on the west edge, the prediction pins on the east edge and the register port, clocks, resets and test pins on the north edge. The second picture shows the standard cells coloured by unit: the record (red) and the recency stack beside the register files at the resolve pins, the history buffer and the trainer's window (orange and pink) in the west against the first RAM column, each large table's logic in the channel between its two banks, and the small tables and the adder tree in the east.

Version 2.0, the 1 GHz speed grade of release 1.2's design with the same RTL, testbench, pins and outline, is released from commit c880321. A clean checkout of it, with an empty `build/` and an empty HOME, ran `make signoff` with the release bars (run r26): SIGNOFF PASS at `bpu_1000` and at `bpu` on the same final DEF, and every check of the project's own passed at both grades. `make views` then wrote the hand-off views, and `make check-views` compared them with the routed block at both grades. The release record is `runs/r22.rst`.

Version 1.2 was released from commit 9043d9a (run r21, `runs/r18.rst`), the respin of the base layers after the functional ECO of 1.1. Version 1.1 was released from commit 0b8a8cc (run r17, `runs/r16.rst`), a functional ECO on the routed block of 1.0 that added CONTROL.PREDICT_DISABLE and the revision in ID. Version 1.0 was released from commit aaa6a11 (run r15, `runs/r15.rst`). Each builds from its own commit (see Building).

## Targets and results

Figures are from run r25, the whole sign-off of the release layout at both grades, which the release run r26 repeated on the same final DEF, unless the row says otherwise. The memories have typical-only timing views and planned power, so timing and power figures that include them are estimates. The last column gives release 1.2 (run r21 at 800 MHz, and run r22 for its layout timed at 1 GHz).

| Target | Specification | 2.0 at 1 GHz (`bpu_1000`) | 2.0 at 800 MHz (`bpu`) | 1.2 | Source |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS, nothing open | SIGNOFF PASS with the release bars, 29 checks passed, the five project faults caught (r26) | the same (r26) | SIGNOFF PASS at 800 MHz; at 1 GHz its layout misses setup by 168.0 ps (r22) | `runs/signoff_r26.txt` |
| Clock | 1.0 ns or 1.25 ns at SS, 0.63 V, 100 C, 5% OCV | setup +23.3 ps (func, SS), +141.3 ps (TT), +205.1 ps (FF), TNS 0 | +137.3, +255.3, +319.1 ps | +71.3, +207.6, +275.5 ps at 1.25 ns; -168.0 ps at SS at 1.0 ns, 1,070 endpoints | r25, r21, r22 |
| Hold | at every corner, 8 ps uncertainty | +12.2 ps (FF), +22.5 ps (TT), +32.4 ps (SS), TNS 0 | the same | +9.3, +20.2, +33.4 ps | r25, r21 |
| Port budgets | lookup, resolve and prediction at 40, 54.4 and 49.6% of the period | 400, 544 and 496 ps | 500, 680 and 620 ps | 500, 680 and 620 ps | `constraints/bpu_func.sdc` |
| Resolve inputs at 680 ps | not a target at 1 GHz | -112.7 ps, 35 endpoints from the resolve pins | met (the budget of the grade) | | `make report-resolve`, r25 |
| Port registers | within 5% of the period of the mean clock arrival | within 19.6 ps (bar 50 ps) | within 19.6 ps (bar 62.5 ps) | 22.1 ps at 1.0 ns | sign-off's clock check, r25, r22 |
| Shift mode | 100 MHz | setup +5.55 ns at SS, hold +12.2 ps at FF | the same | +5.58 ns, +9.3 ps | r25, r21 |
| Latency | at most 6 cycles, fixed | 6 cycles | 6 cycles | 6 | bench `test=workload` at the grade's period, r25 |
| Throughput | one prediction per cycle | 1000 predictions per 1000 cycles | 1000 | 1000 | bench `test=workload`, r25 |
| Cells | about 50,000, ceiling 100,000 | 41,651 synthesized, 53,328 in the final netlist (fill, decap and taps aside) | the same layout | 40,768 and 53,198 | r25 |
| Threshold flavours | SLVT at most 32% of cells | RVT 45,743, LVT 7,585, SLVT 0 (0.00%); the flavour stage changed 3 cells | the same | RVT 50,880, LVT 1,369, SLVT 949 (1.78%) | `make check-slvt`, `build/bpu/reports/5_4_flavours.tsv`, r25 |
| Power | memories at their planned power (2.5 and 1.0 mW at 1 GHz, 2.0 and 0.8 mW at 800 MHz) | 68.2 mW over the workload's 2,000 sustained cycles, leakage 1.30 mW at TT (estimate) | 54.8 mW over the same cycles, leakage 1.30 mW | 55.05 mW over the whole workload run, leakage 1.31 mW | sign-off power, r25, r21 |
| Static IR drop | within 3% per rail | VDD 1.92%, VSS 1.57% | VDD 1.54%, VSS 1.26% | 1.51%, 1.24% | sign-off drop, r25 |
| Drop in the reset walk | within 3% per rail | at most VDD 2.37% and VSS 1.76%, with the RAMs at four times their planned power (estimate) | at most VDD 1.91% and VSS 1.41% | at most VDD 1.74%, VSS 1.38% | `make ir-reset-walk-study`, r25 layout |
| Outline | 2:1, long side west to east, 53% at the start, fixed at RTL freeze | die 28,740 um2 (goal 28,739 to 28,741), 57.1% final | the same | 56.9% final | r25 |
| Routing layers | signals M1 to M7, M8 and M9 power | no signal above M7, supply pins on M9 | the same | the same | r25 |
| DRC, LVS | clean | 0 router markers, DRC and LVS pass | the same | the same | r25 |
| Timing exceptions | each with a written reason, none a blanket | 8 a mode; 368 of 28,278 endpoints excepted in func, 10,081 of 28,287 in shift; none covers a same-clock path in func | the same | 8 a mode, 368 of 28,278 endpoints excepted in func | `make report-exceptions`, r25 |
| Clock insertion, `clk` | figures for the chip | 285.1 to 354.0 ps to registers at SS, 153.3 to 193.8 ps at FF, register skew 68.9 ps at SS and 40.5 ps at FF | the same tree | 303.4 to 356.1, 163.7 to 193.4, skew 52.7 ps at SS | `make check-clock-insertion`, r25 |
| Coverage | 90% of lines and branches | 100% of lines, 97.7% of branches | the same | the same | r25 |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30 and 20 of 20; the one survivor no test at the pins can see (the walk counter stepping by 3 still visits all 256 rows) | the same | the same survivor | r25 |
| Timing models | agree with the signed-off block | at most 0.22 ps optimistic on any arc at SS and FF against the routed block with the sign-off extraction | the same models | at most 0.23 ps optimistic | `make check-views`, r25 layout |
| Standalone SDC | agree with the source constraints | within 0.01 ps of the source constraints, every mode and corner | the same | up to 4.33 ps at SS and 1.76 ps at FF | `make check-views`, r25 layout |
| CI | about 20 minutes | 19 passed, 0 failed in 17 min 46 s on a clean clone of commit c880321 with an empty HOME and 4 threads, run beside r26 | | 17 passed in 14 min 38 s | `.ci/run` trial |

The block is one level, so flat timing across a hierarchy does not apply.

## How the grade was closed

The layout of release 1.2 timed at 1.0 ns missed by 168.0 ps on 1,070 endpoints (run r22), most of them on the lookup pipeline in RVT cells and the worst on the trainer's read of the history window. Three changes of the flow close it, in the order of the specification's plan (Braniewo BPU design specification, Speed grades):

1. The flow is built to 1.0 ns. Synthesis and the repair steps of layout use LVT and RVT cells, and at 1.0 ns they alone bring the lookup pipeline and the trainer within the period. The first build missed by 8.2 ps in the flow's own timing, on seven endpoints, all from `res_tag[0]` (run r23).
2. A flavour stage after routing (`flow/flavours.tcl`) changes the cells on the worst path to each endpoint with less than 20 ps of setup slack: logic RVT to LVT, then LVT to SLVT, then the launch and capture flops, with the clock tree kept in RVT and no cell changed whose outputs have less than 20 ps of hold slack. On the first build it changed 21 cells to SLVT and sign-off met 1.0 ns with +7.6 ps (run r23).
3. Placement regions (`flow/regions.tcl`) put the record's read multiplexer, the restore registers, the live bits and the repair event register beside the resolve pins and the register files, and the history buffer, the live history and the trainer's window in the west against the first RAM column. The record read shrank from 77 to 28 um and the reload of cycle R + 1 from 130 to 66 um. With them the flavour stage changes only 3 cells and no SLVT is needed, and sign-off gives +23.3 ps at 1.0 ns (run r25).

No useful skew was applied and no stage was moved inside the six cycles, so the RTL, the reference model and the testbench are those of release 1.2.

## Slack of each risk and stage

Worst setup slack at SS and hold slack at FF in mode `func`, from `make report-stages` on the final layout with the sign-off extraction at each grade (r25, `runs/stages_r25.txt`), against the same rows on the layout of release 1.2 at 1.0 ns (r22) and at 1.25 ns (r21). Hold is the same at both grades. Paths through a memory are estimates, since its timing view is typical only. The last row takes every endpoint that no other row covers, so the report's worst equals sign-off's block worst at each grade, which the report checks within 1 ps.

| Risk or stage | 1 GHz, setup SS (ps) | Worst setup path at 1 GHz | Hold FF (ps) | 800 MHz, setup SS (ps) | 1.2 at 1.0 ns (r22) | 1.2 at 1.25 ns (r21) |
|---|---|---|---|---|---|---|
| Risk: recency stack and its restore | +24.3 | `res_tag[2]` to `u_record.restore/D` | +19.7 | +138.3 | -154.2 | +83.4 |
| Risk: tables into the adder tree | +59.2 | `u_sum.partial[21]/QN` to `u_sum.sum[11]/D` | +30.5 | +309.2 | -132.6 | +117.4 |
| Risk: bank select in the RAM read cycle | +301.5 | `u_large_2.column_2[2]/QN` to `u_large_2.weight[2]/D` | +101.9 | +551.5 | +161.1 | +411.1 |
| Cycle 0: lookup input registers | +281.4 | `lkp_valid` to `u_lookup.valid_1/D` | +15.3 | +431.4 | +307.5 | +457.5 |
| Cycle 1: hash, recency stack, RAM inputs, indices | +110.3 | `u_recency.stack[92]/QN` to `u_recency.stack[122]/D` | +16.0 (estimate) | +360.3 | -154.2 | +95.8 |
| Cycle 2: RAM read, column and bank select, snapshot write | +147.3 | `small_table[7].u_small.index_2[1]/QN` to `small_table[7].u_small.weight[2]/D` | +20.5 (estimate) | +397.3 | +38.6 | +288.6 |
| Cycle 3: transfer function, first adder levels | +70.8 | `small_table[0].u_small.weight[4]/QN` to `u_sum.partial[17]/D` | +20.8 | +320.8 | -131.4 | +118.6 |
| Cycle 4: rest of the adder tree | +59.2 | `u_sum.partial[21]/QN` to `u_sum.sum[11]/D` | +23.7 | +309.2 | -132.6 | +117.4 |
| Cycle 5: threshold, prediction registers, history push | +48.8 | `u_record.restore_fields[0]/QN` to `u_history.path[15]/D` | +36.9 | +298.8 | -147.4 | +102.6 |
| Prediction outputs | +208.3 | `u_sum.prd_tag[0]/QN` to `prd_tag[0]` | +55.6 | +334.3 | +185.8 | +311.8 |
| Squash of lookups in flight (live bits) | +23.3 | `res_tag[2]` to `u_lookup.live_2/D` | +26.4 | +137.3 | -42.7 | +71.3 |
| Snapshot read from res_tag | +27.2 (estimate) | `res_tag[4]` to `u_snapshot.u_rf_0.u_rf/raddr_in[4]` | +12.9 (estimate) | +141.2 (estimate) | +18.1 (estimate) | +132.1 (estimate) |
| Repair cycle R: resolve pins to the record read | +24.3 | `res_tag[2]` to `u_record.restore/D` | +19.7 | +138.3 | -30.6 | +83.4 |
| Repair cycle R: resolve pins to the snapshot read address | +25.2 (estimate) | `res_valid` to `u_snapshot.u_rf_0.u_rf/ren_in` | +12.9 (estimate) | +139.2 (estimate) | +6.9 (estimate) | +120.9 (estimate) |
| Repair cycle R+1: record read to history, stack and counters | +48.8 | `u_record.restore_fields[0]/QN` to `u_history.path[15]/D` | +27.1 | +298.8 | -147.4 | +102.6 |
| Repair cycle R+1: snapshot read data to the recency stack | +535.8 (estimate) | `u_snapshot.u_rf_1.u_rf/rdata_out[34]` to `u_recency.stack[98]/D` | +175.2 (estimate) | +785.8 (estimate) | +535.4 (estimate) | +785.4 (estimate) |
| Trainer: record and history window read | +46.9 | `u_record.retire_pointer[0]/QN` to `u_trainer.path_0[6]/D` | +30.1 | +296.9 | -168.0 | +82.0 |
| Register port, cfg_clk to clk | +249.5 | `u_cfg_port.hold_addr[7]/QN` to `u_regs.counter[2].count[23]/D` | no hold check | +499.5 | +199.6 | +449.6 |
| Register port, clk to cfg_clk | +821.4 | `u_regs.read_data[19]/QN` to `u_cfg_port.cfg_rdata[19]/D` | no hold check | +1,071.4 | +793.6 | +1,043.6 |
| Scan chains (scan inputs) | +290.8 | `scan_in[0]` to `u_record.predicted_last[3]/SI` | +12.2 | +440.8 | +217.3 | +367.3 |
| CONTROL.PREDICT_DISABLE to prediction and history | +273.3 | `u_regs.predict_disable/QN` to `u_history.direction[1]/D` | +24.9 | +523.3 | +153.4 | +403.4 |
| Other paths | +24.3 | `res_tag[2]` to `u_regs.counted_events[1]/D` | +12.9 (estimate) | +138.3 | -161.0 | +81.9 |

At 1.0 ns the resolve side limits the block: the squash of lookups in flight (+23.3 ps), the record read and the repair event register (+24.3 ps) and the snapshot read (+25.2 to +27.2 ps, estimates) all start at `res_tag` or `res_valid`. The trainer's window read (+46.9 ps) and the reload of cycle R + 1 (+48.8 ps) follow, then the adder tree (+59.2 ps). With the resolve inputs at 680 ps the block misses by 112.7 ps (`make report-resolve`).

## Hand-off

| Item | Where | Built or checked by |
|---|---|---|
| RTL and memory models | `rtl/`, `models/` | `make synth`; synthesis first refuses any memory shape not in the macro list |
| Testbench and reference model | `tb/` | `make bench`, `make bench-periods` |
| Constraints by mode, for both grades | `constraints/bpu_func.sdc` (period from `CLK_PERIOD_PS`), `constraints/bpu_shift.sdc` | read by every flow stage and by sign-off |
| Flow library | `flow/`: setup, settings, floorplan, pin plan, scan, power grid, placement regions, placement, clock tree, routing, threshold flavours, ECO, final, views | `make floorplan` to `make final` |
| Rebank note | [doc/rebank.rst](doc/rebank.rst) | bench run `test=bank` against the flat reference model |
| GDS | `build/bpu/6_final.gds`, `build/bpu/views/bpu.gds` | `make gds`, `make views` |
| LEF, Liberty (slow and fast), netlist, SPEF | `build/bpu/views/` | `make views`, compared with the routed block at both grades by `make check-views` |
| SDC of each grade, mode and corner | `build/bpu/views/bpu_1000_func_slow.sdc` to `bpu_shift_fast.sdc` | `make views`, compared with the source constraints by `make check-views` |
| Sign-off configurations | `signoff/bpu_1000.toml` (1 GHz), `signoff/bpu.toml` (800 MHz), common tables in `signoff/bpu_tables.toml` | `make signoff` |
| Run records | `runs/` | |

## RTL freeze

The RTL was frozen at commit c279f55, after the first full pass through the flow and the whole sign-off. Release 1.1 changed it after freeze for a change request of the core's bring-up, as an ECO on the routed block of 1.0 with the RTL and testbench changes held as patches. Release 1.2 took that change into `rtl/` and `tb/` and built the block again by the whole flow. Release 2.0 changes no RTL: its RTL differs from that of commit c279f55 only by the change of 1.1.

## Building

The sign-off command `signoff` is a tool that this project needs; only its SIGNOFF PASS counts as signed off. The synthesis, layout, simulation and equivalence tools, their versions and the step that each runs are listed in the tools notes, [tools/README.rst](tools/README.rst). OpenROAD, OpenSTA, KLayout, Yosys and Verilator do the rest, and the ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`. Build results go under `build/`, which may be a link to a cache folder. A stage is redone when the content of its inputs, the thread count or the `clk` period of the build changes. The layout repeats exactly only at a fixed thread count, and the release's final DEF was built at 8 threads, the default. The flow builds to 1.0 ns (`CLK_PERIOD_PS` in `flow/config.mk`). Reports and checks that depend on the period take the grade from `GRADE` (`bpu_1000`, the default, or `bpu`).

| Command | Result |
|---|---|
| `make bench` | The twelve testbench runs against the reference model at 1.25 ns; `make bench-periods` runs them at 1.25, 1.111 and 1.0 ns |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `flavours`, `eco`, `final`, `gds` | The stages of the flow, each saving a database and a DEF under `build/bpu`. The flavour stage changes the threshold flavour of cells on the paths that still miss and lists each change; the ECO stage repairs setup, hold, slew and capacitance on the routed block where they miss, and reports each change |
| `make signoff` | Everything from a clean checkout, the whole sign-off of the routed block at both grades, then the project's own checks (SLVT share, floorplan and scan targets, pins of the pin plan, scan shift through every chain, four-state outputs after reset) and, at each grade, clock insertion and skew and the reports of exception coverage and of the slack of each risk and stage |
| `make views`, `make check-views` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF and standalone SDC of each grade, mode and corner, and their comparison with the routed block |
| `make report-resolve GRADE=...` | Setup of the routed block with the resolve inputs at 680 ps in place of the grade's budget |
| `make ir`, `make ir-feeds`, `make ir-reset-walk`, `make ir-reset-walk-study`, each with `GRADE=...` | The static drop, the supply feed study and the drop during the reset walk, with the memories' planned power of the grade |
| `make pin-table`, `make pin-plan PIN_PLAN_DEF=...` | The pin table of the integration notes, and the pin plan of the floorplan written from a final DEF (release 1.0's, for the plan in `flow/pin_plan.tcl`) |
| `make runs/bpu_layout.png`, `make runs/bpu_units.png` | The pictures above, from the final DEF |
| `CI=true bash .ci/run` | The test command: sign-off of lock, design and bench at both grades, coverage and mutants once, the bench at three periods, the flow through placement at 1.0 ns with its checks, equivalence of the placed netlist with the RTL, the early sign-off of both grades, and the project's checks with their bad inputs |

Releases 1.0, 1.1 and 1.2 build from their own commits: `git checkout aaa6a11`, `git checkout 0b8a8cc` or `git checkout 9043d9a` in a clean clone, then `make signoff` there. Release 1.1's `make signoff` first rebuilds release 1.0 and checks its final DEF against run r15 before it applies the ECO.

## Documents

| Document | Contents |
|---|---|
| [Braniewo BPU design specification](doc/spec.rst) | Pipeline, hashes, tables, history, prediction disable, repair, training, reset, clocks of both grades, timing exceptions, floorplan, speed grades |
| [Braniewo BPU interface](doc/interface.rst) | Ports and their budgets at both grades, registers, interface rules, orderings, resets |
| [Braniewo BPU rebank note](doc/rebank.rst) | Map of each large table to its two banks |
| [Braniewo BPU design review](doc/design_review.rst) | Review findings, their fixes and the tests that cover them |
| [Braniewo BPU integration notes](doc/integration.rst) | Pins, clocks and insertion delay, reset sequence, revision and bring-up, power and supply connection at both grades, drop during the reset walk, scan chains, views, estimates |
| [Braniewo BPU testbench](tb/README.rst) | Testbench runs and checks, clock periods, prediction disable |
| [Runs](runs/README.rst) | Table of runs and their records |

## Closed and open

Closed in version 2.0: the 1 GHz grade, signed off on the layout that also signs off at 800 MHz; the flavour policy as a stage of the flow; the resolve side and the history placed in the west; a stage report whose rows cover every endpoint at each grade; standalone SDC files within 0.00 ps of their source constraints; a picture of the placed block by unit.

Open:

* At 1 GHz the margins are small: setup +23.3 ps at SS on the squash from `res_tag`, hold +12.2 ps at FF on a scan path.
* The 1 GHz grade holds only with the resolve inputs at 544 ps. With 680 ps the block misses by 112.7 ps, so the branch unit must meet the new budget, which the interface states.
* The clock tree spreads the registers 68.9 ps at SS (52.7 ps in 1.2), and the registers are clocked up to 18 ps earlier than in 1.2 at SS. The integration notes give the new figures, and a chip balanced to those of 1.2 must be balanced again.
* Timing and power through the memories rest on typical-only views and planned power, so those figures are estimates. The drop in the reset walk rests on a stated reading of the planned power (one lookup a cycle) and a bound on the write energy.
* The static drop rests on the project's own feed points, two on each of every other M9 strap, 21.6 um apart, and not on the chip's bump map. The project's own analysis reads `VDD` below sign-off's by a ratio of 1.27, measured again at 1 GHz, for a cause not found. At 1 GHz one feed on every fourth strap no longer keeps the drop within 3%.
* The scan shift check is a zero-delay simulation, and no capture cycle (`scan_en` at 0, `test_mode` at 1) is timed.
* The testbench keeps `cfg_clk` at a whole number of `clk` periods, so the two clocks never drift against each other, and it was run at three periods only. It takes the cycle of a CONTROL write from the reference model, checks only the newest history bit directly, and no CONTROL write waits through `rst_n`. It is locked for this release, so none of this changed.
* The flavour stage works on the flow's own timing, which reads up to 3 ps below sign-off's on this layout, and its leakage figures are estimates from the Liberty tables.
