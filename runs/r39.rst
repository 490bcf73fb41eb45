Runs r39 to r45: the gap at 1.1 GHz and the trial layouts of release 4.0
========================================================================

Release 4.0 builds the block again to ``clk`` at 0.909 ns and signs the one layout off at 1.1 GHz, 1 GHz and 800 MHz. Run r39 timed the final layout of release 3.0 at 0.909 ns to measure the gap, and runs r40 to r45 are trial layouts of the whole flow (85 to 120 s at 8 threads each), each timed by ``signoff run --only slack`` of level ``bpu_1100``, the stage report with its floors and the clock insertion check. Run r45 is the final layout, which the release run r46 rebuilt byte for byte (final DEF SHA-256 04b2a552...).

The gap (r39)
-------------

On the final layout of release 3.0 (DEF SHA-256 e1d4c69d...), sign-off's slack check at 0.909 ns gave::

    fail setup/func/SS: -0.025621 ns (at least 0), u_sum.partial[12]$_DFF_P_/QN to u_sum.sum[11]$_DFF_P_/D; 22 of 28591 endpoints miss, by 0.132 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.025621 hold_slack_ns=0.013878

The stage report (``stages_r39.txt``) put twelve rows under the floor of +20 ps: cycle 4 at -25.6 ps, the event counter's carry among the other paths at -12.3 ps, the snapshot read address at -9.6 ps, the trainer at -7.7 ps, the record read and the recency restore at -3.3 ps, cycle 5 and the R + 1 reload at +0.9 ps, the squash at +5.1 ps and cycle 3 at +7.4 ps. These are the plan's figures, which it had derived from run r36, and the event counter row, which the plan had not listed.

Trials
------

=====  ====================================================================  ========  ========  ===========  ===========
Run    Layout                                                                Setup ps  Hold ps   SLVT         Rows < +20
=====  ====================================================================  ========  ========  ===========  ===========
r39    release 3.0, built to 1.0 ns                                          -25.6     +13.9     0.00%        12
r40    the flow of release 3.0.1 built to 0.909 ns, flavour margin 20 ps     +8.5      +5.8      0.46%        3
r41    r40 with the flavour margin at 30 ps                                  +8.5      +4.1      0.80%        3
r42    r41 with the hold buffers of failing paths in SLVT first              +31.0     +3.1      0.92%        0
=====  ====================================================================  ========  ========  ===========  ===========

Setup is sign-off's at SS in mode func and hold sign-off's at FF. Stage rows at SS (ps):

==============================================================  =======  =======  =======  =======
Row                                                             r39      r40      r41      r42
==============================================================  =======  =======  =======  =======
risk: recency stack and its restore                             -3.3     +23.5    +32.4    +33.0
cycle 1: hash, recency stack, RAM inputs, indices               +46.0    +86.9    +86.9    +86.9
cycle 2: RAM read, column and bank select, snapshot write       +88.6    +120.2   +120.2   +120.2
cycle 3: transfer function, first adder levels                  +7.4     +49.2    +49.2    +49.3
cycle 4: rest of the adder tree                                 -25.6    +37.4    +37.4    +37.4
cycle 5: threshold, prediction registers, history push          +0.9     +30.0    +39.9    +39.9
squash of lookups in flight (live bits)                         +5.1     +22.2    +30.5    +31.0
snapshot read from res_tag                                      -9.6     +15.9    +15.9    +35.5
repair cycle R: resolve pins to the record read                 -3.3     +23.5    +32.4    +33.0
repair cycle R: resolve pins to the snapshot read address       -9.6     +8.5     +8.5     +35.5
repair cycle R+1: record read to history, stack and counters    +0.9     +30.0    +39.9    +39.9
trainer: record and history window read                         -7.7     +29.7    +42.6    +42.6
other paths                                                     -12.3    +8.5     +8.5     +33.5
==============================================================  =======  =======  =======  =======

Rows not listed lie above +120 ps in every run.

Built to 0.909 ns (r40)
~~~~~~~~~~~~~~~~~~~~~~~

Synthesis, the repairs after placement, after the tree and on the global routes, and the flavour stage all aim at the shorter period, so the lookup pipeline and the trainer closed by themselves: cycle 4 from -25.6 to +37.4 ps and the trainer from -7.7 to +29.7 ps. The flavour stage took 254 logic cells to SLVT (0.46%). Only the snapshot register file stayed short, at +8.5 ps from ``res_valid`` to ``u_snapshot.u_rf_0.u_rf/ren_in`` and +15.9 ps from ``res_tag[0]`` to ``raddr_in[0]``, and the hold at FF fell to +5.8 ps on ``res_tag[3]`` to ``raddr_in[3]``.

The snapshot read pins
~~~~~~~~~~~~~~~~~~~~~~

Each pin of ``rf_0`` from the resolve pins, on r40 (ps, setup at SS and hold at FF):

==================  =======  =======
Pin                 Setup    Hold
==================  =======  =======
``ren_in``          +8.5     +16.9
``raddr_in[0]``     +15.9    +16.9
``raddr_in[1]``     +49.1    +13.2
``raddr_in[2]``     +37.8    +13.9
``raddr_in[3]``     +65.1    +5.8
``raddr_in[4]``     +62.9    +8.5
``raddr_in[5]``     +58.4    +8.9
==================  =======  =======

The bits that set the setup are not those that set the hold. The path to ``ren_in`` is an input buffer, two inverters and eight hold buffers (``BUFx2`` RVT) of 28 ps each at SS, 230 ps of the 292 ps from the pin, all of it for the register file's hold of 50 ps with a minimum input delay of 0. The flavour stage left those buffers alone, since their outputs had less than 20 ps of hold slack. A ``BUFx2`` takes 26.6 ps at SS and 11.8 ps at FF in RVT, 19.9 and 10.0 ps in LVT and 16.3 and 9.0 ps in SLVT (a chain of three, 0.6 fF, 10 ps input slew, Liberty only), so an SLVT hold chain gives 0.55 ps of hold at FF for each ps of setup at SS, against 0.44 in RVT. A later tap on the register file would have moved every pin at once, gaining setup on ``ren_in`` and losing hold on ``raddr_in[3]``.

Flavour margin (r41)
~~~~~~~~~~~~~~~~~~~~

The flavour stage's margin went from 20 to 30 ps, the floor and about 10 ps for the difference between the flow's extraction and sign-off's (the flow read +5.6 ps where sign-off read +8.5 ps on r40). Cycle 5 and the R + 1 reload rose by 9.9 ps, the trainer by 12.9 ps, the record read by 8.9 ps and the squash by 8.3 ps, for 439 SLVT cells (0.80%). The snapshot rows did not move, because their hold buffers stayed guarded.

Hold chains in SLVT (r42)
~~~~~~~~~~~~~~~~~~~~~~~~~

The flavour stage now first takes the hold buffers on the worst path of every endpoint under its margin to SLVT, whatever their hold slack: 56 buffers in one round. The flow's hold fell to -3.1 ps, and the ECO stage repaired it to +6.4 ps with whole buffers (294 nets rerouted). The snapshot read address row rose from +8.5 to +35.5 ps and the other paths row (which held the read enable) from +8.5 to +33.5 ps, and every row lies at or above +31.0 ps. Sign-off's hold at FF is +3.1 ps on ``res_tag[4]`` to ``raddr_in[4]``. At 1.0 ns the same layout meets every floor of release 3.0 (worst setup +72.5 ps) and draws 10.107 mW of standard-cell power over the workload window (3.0: 9.950 mW, +1.6%), by ``make report-power``.

The placement of the adder tree's last levels, the trainer's window read and the resolve side by their data flow, the split of the ``res_tag`` fanout and a stage boundary moved inside the lookup pipeline were not tried, since every row met its floor without them. No clock was moved for useful skew.

The clock tree (r43 to r45)
---------------------------

The tree stage of release 3.0 on the layout built to 0.909 ns gave a register skew of 59.6 ps at SS (302.7 to 362.3 ps), 43.9 ps at TT and 37.8 ps at FF on r40, against bounds of 52.7, 50 and 36.0 ps. The earliest registers were rows of small tables 9 and 13, behind a leaf buffer that drives row gates, a row gate and a ``BUFx4``. The latest were history slots behind gates on ``BUFx4`` leaves that drive only gates, and record entries. The outputs of the small tables' gates alone spread by 18 ps, since the tree builder balances gated branches coarsely. ``make report-clock-gap`` gave late arrivals alone a spread of 39.4 ps at SS and early ones 41.1 ps.

===========  ===============================================================  ===================  ====================  ========  ========
Run          Tree                                                             Skew SS / TT / FF    SS late / early only  Setup     Hold
===========  ===============================================================  ===================  ====================  ========  ========
r40          tree stage of release 3.0                                        59.6 / 43.9 / 37.8   39.4 / 41.1           +8.5      +5.8
r43, a1      tail trim by size in the tree stage                              55.4 / 36.6 / 30.7   39.8 / 35.3           +17.2     +8.7
r43, a2      a1 with ``BUFx16f`` and ``BUFx24`` in the tree builder's list    58.8 / 41.1 / 32.5   39.3 / 33.3           -         -
r43, a3      a2's tree, trim judged from each cell's driver input             53.6 / 36.7 / 32.3   32.7 / 28.6           +0.8      -0.9
r44          a1, flavour stage of r42, and a tail trim on the extracted       48.6 / 34.8 / 30.6   32.8 / 31.2           +19.8     +8.3
             block in the ECO stage
r45          r44 with a hold guard of 10 ps for registers                     48.6 / 34.4 / 30.6   32.8 / 31.2           +27.9     +9.0
===========  ===============================================================  ===================  ====================  ========  ========

Skews are the clock insertion check's on sign-off's extraction, except those of a2, which come from the flow's own extraction (it gave a1 within 0.7 ps of sign-off). Setup and hold are sign-off's at 0.909 ns. Runs a1 to a3 were built with the flavour stage of r40, and a1 again with that of r42 gave +21.7 ps of setup and +9.4 ps of hold.

Attempt a1 sizes every tree buffer and clock gate below the first trunk level whose registers lie outside a window holding all but 5% of the registers at each end, late at SS and early at FF, level by level, at most two sizes down. It resized 192 cells and narrowed the early side, but left the late tails, because the tree stage's wire estimate misjudges whole branches by up to about 13 ps against extraction: the long trunk stages at levels 2 to 4 read 3 to 5.5 ps too slow each, while below level 4 the estimate lies within about 1 ps. Attempt a2 lowered insertion by about 13 ps with larger trunk buffers, but the trim then made a late group and ``cfg_clk`` reached 5.9 ps. Attempt a3 counted the load that a larger cell puts on its driver and came closest in the tree stage, but it moved the snapshot register file's tap 2.5 ps earlier at SS and 10 ps later at FF, and hold failed at FF on ``res_valid`` to ``u_snapshot.u_rf_0.u_rf/ren_in``. Attempt a1 was kept.

The fourth attempt (r44) went at the cause. The ECO stage trims the tails again on the extracted wires, with the derates off as the check reads them: tree buffers and gates from level 3 down that have no memory clock pin below them, sized within two steps, a size kept where it brings the registers of its driver's net at least 0.5 ps nearer a window 4 ps inside each end and moves no memory pin by more than 1 ps. The flow's extraction put every register 19.8 ps later than sign-off's on average, but with a spread of only 0.66 ps, so both rank the same registers at each tail. It resized 18 cells: the level-4 drivers of the earliest leaves (``clkbuf_4_2__f_clk`` ``BUFx12`` to ``BUFx8``, ``clkbuf_4_3__f_clk`` ``BUFx16f`` to ``BUFx12``), four leaves up, one down, two buffers behind record gates, and nine ``ICGx1`` gates of history slots and record entries to ``ICGx2``. The skew at SS fell to 48.6 ps with every pin in its window, and the router left no marker.

On r44 the squash of the lookups in flight fell to +19.8 ps, under its floor. Its data path was unchanged (255.3 ps). Sign-off takes the input budget from the register nearest the mean clock arrival, and the trim moved that mean by 0.29 ps, which picked a gated history register with a gap of 27.3 ps between early and late arrival in place of one with 23.6 ps, and its late arrival sets every input budget at SS. About 1,000 registers lie within 0.5 ps of the mean, so any change of the layout can move the budgets at SS by a few ps. The path's logic was already SLVT, but its capture flip-flop ``u_lookup.live_2`` stayed RVT (setup time 30.8 ps at SS): its output had 15.4 ps of hold at FF, on the scan path to ``u_lookup.live_5/SI``, under the flavour stage's guard of 20 ps. A flip-flop's flavour moves only its clock to output, a few ps at FF, so registers now have a guard of 10 ps (r45). Three capture flip-flops of the live bits went to LVT, the squash rose to +28.3 ps and every row to at least +27.9 ps, with a hold of +9.0 ps.

======================================================  =======  =======  =======
Row at SS, 0.909 ns (ps)                                r43, a1  r44      r45
======================================================  =======  =======  =======
squash of lookups in flight (live bits)                 +21.7    +19.8    +28.3
snapshot read from res_tag                              +26.9    +25.9    +29.9
repair cycle R: resolve pins to the snapshot read       +26.9    +25.9    +27.9
address (read enable)
repair cycle R: resolve pins to the record read         +29.5    +27.5    +29.3
cycle 4: rest of the adder tree                         +37.1    +30.6    +30.6
======================================================  =======  =======  =======
