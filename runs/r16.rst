Runs r16 and r17: release 1.1 as a functional ECO
=================================================

Release 1.1 adds CONTROL.PREDICT_DISABLE and the revision 0x02 in ID. It is an ECO on the routed block of
release 1.0: every cell of 1.0 keeps its place, new cells go only on sites that filler cells give up, and only
the nets that they touch are routed again. Run r16 was the first clean-checkout ``make signoff`` of the ECO
(commit e73ed92), followed by a whole sign-off run that wrote the figures of the new configuration. Run r17 is
the clean-checkout ``make signoff SIGNOFF_FLAGS="--release -v" THREADS=8`` of the release commit 0b8a8cc,
followed by ``make views`` in the same checkout.

The change
----------

The RTL change is a patch on three modules (``eco/predict_disable_rtl.patch``). ``bpu_regs`` gains the register
and the new ID, ``bpu_sum`` gates the direction with the bit ahead of both the prediction register and the
history push, and the top module connects them. The model and testbench changes are a second patch
(``eco/predict_disable_bench.patch``). ``make eco-sources`` applies both to a copy in ``build/eco/src``, so
``rtl/`` and ``tb/`` still build release 1.0.

The start
---------

``make eco-base`` rebuilds release 1.0 from the frozen sources at 8 threads and stops unless the final DEF has
the SHA-256 of run r15. In r16 and r17 it matched::

    release 1.0 final layout: build/bpu/6_final.def matches run r15

The ECO
-------

``flow/change.tcl`` reads release 1.0's final database and finds every object by query: registers by their
RTL names, the reset by the one logic cell that reads the clk reset synchronizer's second stage, and the
direction by the loads of the sign register ``u_sum.sum[11]``. It then makes these netlist edits.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells added
   * - Decode of an access to ID or CONTROL from the held address, the synchronized request, the acknowledge
       and the write flag
     - ``eco_request_inverter``, ``eco_address_low_gate``, ``eco_address_high_gate``, ``eco_access_gate``,
       ``eco_address_0_inverter``, ``eco_write_inverter``, ``eco_control_write_gate``
   * - CONTROL.PREDICT_DISABLE: write, hold and synchronous reset
     - ``u_regs.predict_disable$_DFFE_PP_`` (SDFHx1), ``eco_control_hold_inverter``,
       ``eco_predict_disable_mux``, ``eco_predict_disable_reset``, ``eco_predict_disable_inverter``
   * - Read data: ID bits 0 and 1 of revision 0x02, CONTROL bit 1
     - ``eco_read_id_gate``, ``eco_read_data_0_gate``, ``eco_read_bit_1_gate``, ``eco_read_data_1_gate``
   * - Direction gated for ``prd_taken`` and for the history push
     - ``eco_taken_gate``, ``eco_not_taken_gate``

The read-data gates take the old read multiplexer's output as an input, and the direction gates sit between
the sign register and the two loads that use the direction, so no cell of 1.0 loses its function and none is
removed. The new register is named as synthesis names it from the changed RTL, so that equivalence pairs it.

Each new cell is placed on the run of filler cells nearest the mean position of the cells it connects to, and
only the filler cells under it are removed. The new register hangs on ``clknet_leaf_139_clk``, the leaf of
the nearest register on the free-running clk tree whose successor in its scan chain hangs on the same leaf,
and joins chain 3 between those two registers (``u_update_queue.entries[3]`` and ``entries[0]``), so both new
scan links see no skew. Its reset comes from the reset tree net nearest to it. The 38 nets whose pins changed
lose their wires, 20 of which were routed before, and are routed again by incremental global and detailed
routing. The gaps left by removed filler cells are filled again. The existing post-route ECO stage then found
nothing to repair::

    change: 18 cells added, 22 filler cells removed, 38 nets routed, 20 of them rerouted
    eco before: setup 40.6 ps, hold 7.8 ps, slew 0, capacitance 0, fanout 0
    eco: nothing to repair against setup margin 0 ps and hold margin 5 ps

Every new cell lies within 9.5 um of its target. The router ended with 0 markers. Through the new cells the
flow's extraction gave at least +362.7 ps of setup and +59.8 ps of hold slack. The ECO'd DEF of the r16 clean
checkout equals the one built in the working tree before it, byte for byte.

The frozen check of sign-off compares the final DEF with release 1.0's and keeps placement, pins and outline::

    PASS  frozen       3 of 3 items passed
    cells_added 18, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 38

Equivalence passed both ways: ``equiv`` against the synthesis of the changed RTL, ``rtl`` against the changed
RTL, and ``make eco-equivalence``, the project's own proof of the final netlist against the changed RTL, in 14 s.

Timing before and after
-----------------------

=========  ======  =========================  =========================
Mode       Corner  Setup (ps), 1.0 / 1.1      Hold (ps), 1.0 / 1.1
=========  ======  =========================  =========================
func       SS      +47.7 / +45.1              +30.1 / +30.1
func       TT      +198.0 / +197.9            +18.9 / +18.9
func       FF      +268.0 / +267.1            +9.9 / +9.9
shift      SS      +5,592.3 / +5,592.0        +30.1 / +30.1
shift      TT      +5,711.5 / +5,711.4        +18.9 / +18.9
shift      FF      +5,779.7 / +5,779.6        +9.9 / +9.9
=========  ======  =========================  =========================

The worst setup path is still ``res_tag[0]`` to ``u_record.restore_fields[0]``, and its cells, wires and
capture clock are unchanged. It lost 2.6 ps because sign-off now takes the port budget from another register
near the mean clock arrival (``u_record.entry[9].lookup_value[18]``, 0.3604 ns, where r15 took
``u_large_0.row_buffer[61]``, 0.3579 ns). The new register on the clk tree moves that mean slightly. The new
paths, from CONTROL.PREDICT_DISABLE to the prediction and history registers, have +388.1 ps of setup at SS
and +68.8 ps of hold at FF.

The stage report of ``make report-stages`` failed in the working tree on this layout, because it held its block
total to 1 ps of sign-off's and gave +46.5 ps against +45.1 ps. It times the same path, but its timer picks its
port-budget register as described above. Its tolerance is now 3 ps, with the reason in the script.

The whole flow on the changed RTL
---------------------------------

``make eco-full-flow`` ran the whole flow on the changed sources to the final database, as the start of the
next release of the base layers. In r16 it reached the final database in 64 s at 8 threads, with the same
result as a run in the working tree before it.

=================================  ====================  ==========================
Figure, flow's own extraction      Release 1.0 (r15)     Whole flow on 1.1 RTL (r16)
=================================  ====================  ==========================
Setup slack, func, SS              +40.6 ps              +57.6 ps
Hold slack, func, FF               +7.8 ps               +13.6 ps
Cells (fill, decap and taps aside) 51,881                52,722
Cell and macro area                15,362 um2 (56%)      15,473 um2 (57%)
Router markers                     0                     0
=================================  ====================  ==========================

The flow's own extraction reads about 12% more wire capacitance than sign-off's, so these slacks are not
sign-off figures. The post-route ECO stage found nothing to repair. This database was not signed off.

Views
-----

The views are now extracted as sign-off extracts, which the record on the views explains (``views.rst``). On the
layout of release 1.1 the SPEF view equals sign-off's after its header, and the models are at most 0.2 ps
optimistic on any arc at SS and FF, as on release 1.0.

Record
------

The first ``make signoff`` of r16 ended with SIGNOFF FAIL on one check, with every other check passed and
every own check passed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpu-eco: run once with --record, and commit it

The configuration of release 1.1 is new, so ``runs/signoff.csv`` had no figures for it. A whole run with
``--record`` on the same layout (the release bars cannot be combined with it) gave SIGNOFF PASS with 30 checks
passed and wrote 15 rows for ``bpu-eco``; the rows of ``bpu`` are unchanged. Against release 1.0's rows the
figures that moved are the setup slack (45.1 against 47.7 ps, the port budget reference above), the synthesized
cells (40,768 against 40,853, a new synthesis of the changed RTL), the timed and excepted endpoints (one
register more) and, by less than 0.1%, the power, cell area and wire length.

Release run r17
---------------

A clean clone of 0b8a8cc with ``build/`` linked to an empty folder and an empty HOME ran ``make signoff`` with
the release bars. It rebuilt release 1.0 to the same final DEF as r15, made the same ECO as r16 (the ECO'd DEF
and netlist equal r16's byte for byte), and ended with exit 0 after 29 min 16 s. The verdict lines and the own
checks are in ``signoff_r17.txt``::

    PASS  frozen       3 of 3 items passed, 189 s
    PASS  faults       5 of 5 items passed, 114 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bpu-eco: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals r16's. The five faults were caught: the three rebank faults by their bench runs, the
256x128 table by the macro list check, and the late disable by ``test=regport``. The SLVT share (1.42%), the
floorplan and scan targets, the scan shift through all nine chains (chain 3 now 1,638 flops and not inverting),
the four-state outputs after reset in all twelve runs and the clock insertion at SS, TT and FF all passed.
``stages_r17.txt`` and ``exceptions_r17.txt`` keep the two timing reports. ``make views`` then took 1 min 56 s.

CI (``.ci/run``) on a clean clone of 0b8a8cc with an empty HOME, run beside r17, passed all 18 steps in
19 min 32 s, the ECO from a clean build and its equivalence among them.

Not checked
-----------

Timing and power through the memories rest on their typical-only views and planned power. The scan shift
check is a zero-delay simulation, and no capture cycle is timed. The views' models were compared in mode
``func`` at SS and FF only. The whole flow on the changed RTL was not signed off.
