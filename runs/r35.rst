Runs r35 to r37: release 3.0
============================

Release 3.0 folds the function of release 2.2 into the sources and builds the block again for less power. Run r35 is the series of trial layouts that chose the measures, r36 the recorded sign-off of the final layout in the project's checkout with the project's own checks, and r37 the release run on a clean checkout.

Baseline
--------

``make report-power`` on the sign-off folders of release 2.2 (r32) gave 12.647 mW of standard-cell power at 1 GHz and 10.124 mW at 800 MHz, of 68.271 and 54.881 mW (``power_22_bpu_1000.txt``, ``power_22_bpu.txt``). The memories draw the rest and count for nothing. The largest rows were register internal power (4.49 mW at 1 GHz), the clock wire (2.76 mW), the tree's buffers (1.13 mW) and the clock gates (0.42 mW). Of the 2,727 registers clocked in every cycle, the history buffer's 1,024 held their data in 99.9% of cycles, the event counters in 99.1% and the update queue's entries in 98.3%.

Trials (r35)
------------

Each trial ran the whole flow (about 80 s at 8 threads) and the sign-off groups named below, and was judged by the power breakdown, the stage report with its floors and the clock insertion check. Every trial is a layout of 1.0 ns.

======  ==========================================================  ==========  ========  ========  ============  ==========
Trial   Change                                                      Std mW      Setup ps  Hold ps   Skew SS/FF    Floors
======  ==========================================================  ==========  ========  ========  ============  ==========
fold    folded sources, tree stage of release 2.1                   12.755      +35.6     +11.5     63.2 / 42.8   -
tree1   fold with the new tree stage (front buffers, late           -           -         -         55.8 / 33.9   -
        buffers resized, memory taps)
g1      clock gates on history slots, live registers, counters,     11.304      +21.7     +7.5      -             4 rows fail
        read data, CONTROL, queue and recency stack
g2      g1 with a gate per small table and per 16 history slots,    9.330       +26.9     +5.7      89.3 / -      pass
        registers clocked late for the floors, no recency gates
g3      g2 with repairs aimed at +60 ps instead of late registers   9.359       +27.8     +6.8      70.7 / 37.4   pass
g4-g7   g3 with lone buffers behind gates removed, early leaves     -           -         -         84.0 to 98.9  -
        behind gates fronted, history gates fenced, gates sized
g8      history slot gates direct on the tree, no group gates       -           -         -         67.4 / 40.9   -
g9      g8 with the register port leaves split above 8              -           -         -         66.6 / 40.8   -
======  ==========================================================  ==========  ========  ========  ============  ==========

The cuts came from the gates. The gates of g1 took the register internal power from 4.49 to 2.82 mW, but the clock wire stayed at 2.70 mW, because the 1,024 row gates of the small tables and the new slot gates sat on leaves that switch in every cycle. One gate per small table in front of its row gates (g2) halved the clock wire (1.36 mW) and the gates' own power (0.14 mW).

The recency stack's gates took their enable through the move-to-front match of cycle 1, which fell to +49.1 ps in g1, and a mutant of that chain survived the bench, so the stack lost its gates. With the early end gone, the first adder levels fell from +62.6 to +31.7 ps, since release 2.2's floors hold the useful skew that its early plain registers gave. Clocking ``u_sum.partial``, the small tables' index registers and the live bits a buffer later met every floor in g2, but took the latest registers to 397.2 ps at SS, past the 373 ps window. The repairs aiming for +60 ps met every floor without it (g3).

Both ends of the register skew then sat behind two gates: the small tables' rows at 291 to 309 ps and the history slots behind their group gates at 378 to 390 ps. Removing lone buffers behind gates, fronting early leaves behind gates, fencing the history gates with their registers and sizing the gates (g4 to g7) did not close it, nor did the tree builder's skew bound (all registers 70 ps later) or larger clusters (72 ps). The history slot gates went back onto the tree directly (g8), which brought every pin into its window. The register port's leaves split above 12 registers gave 6.6 to 7.1 ps of ``cfg_clk`` skew; above 8 they gave 4.3 to 4.9 ps (g9).

Sign-off's crossings check on the first whole run of the gated sources failed reset/rst_n: synthesis had mapped the test-mode bypass of the ``clk`` reset synchronizer to an OA222 with a consensus term, through which ``rst_n`` reached 10,280 pins. The bypass now keeps its two terms on kept nets, and the check passes (8 of 8). The sign-off of the gated sources at 1 GHz passed lock, design, bench, coverage (100% of lines, 97.5% of branches), mutants (29 of 30, 20 of 20 in control; the survivor is the constant bit of the reset walk counter, as in release 2.2) and 14 faults; with the history group gates and their fault gone, 13 faults remain.

Final layout (r36)
------------------

Commit 7e6353a, built at 8 threads, recorded at both grades with ``--record`` by partial sign-off runs of the checks that give the recorded figures (bench, size, placement, structure, routing, exceptions, constrained, sdc, parasitics, slack, power, goals, clocks, electrical, corners), each passing. Every project check passed but the register skew at SS:

=====================================  ============================  ============================
Figure                                 Release 3.0 (r36)             Release 2.2 (r32)
=====================================  ============================  ============================
Setup, func, SS / TT / FF at 1 GHz     +31.9 / +151.8 / +211.2 ps    +27.9 / +141.7 / +203.9 ps
Hold, func, FF / TT / SS               +13.9 / +25.3 / +40.5 ps      +9.3 / +21.6 / +33.9 ps
Standard cells at 1 GHz / 800 MHz      9.950 / 7.967 mW              12.647 / 10.124 mW
Block at 1 GHz / 800 MHz               65.57 / 52.72 mW              68.27 / 54.88 mW
Register skew SS / TT / FF             54.1 / 41.3 / 35.7 ps         66.0 / 46.1 / 36.0 ps
Register insertion at SS               307.6 to 361.7 ps             273.4 to 339.4 ps
cfg_clk skew at SS                     4.3 ps                        4.7 ps
Least stage row at 1 GHz, its floor    +31.9 ps, floor +20.0 ps      +27.9 ps
Cells synthesized / placed             40,196 / 54,793               41,627 / 55,368
=====================================  ============================  ============================

The clock insertion check reads::

    clk       13157   307.6   361.7    12   250.9   360.9     54.1   110.8    200-373  52.7  145
    MISS clk register skew 54.1 ps is over 52.7 ps
    clk       13157   218.6   259.8    12   180.2   258.8     41.3    79.6    145-265    50  100
    clk       13157   166.6   202.3    12   139.2   200.5     35.7    63.2    112-204  36.0   78

The register skew at SS is listed in the pending list with this figure. The excerpts are ``power_30_bpu_1000.txt``, ``power_30_bpu.txt``, ``stages_r36.txt`` and ``clock_r36.txt``.

Release run (r37)
-----------------

A clean clone of commit 20722e0 with an empty ``build/`` and an empty HOME ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"`` in 71 min 25 s. Its final DEF equals that of r36 (SHA-256 ``e1d4c69d8e47abf5...``). The sign-off command gave SIGNOFF PASS at ``bpu_1000`` and at ``bpu``, 29 checks passed at each with record 17 of 17 and faults 13 of 13, and N/A for lock (no lock folder beside the clone), frozen, antenna, rebuilt and levels::

    SIGNOFF PASS bpu_1000: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The static drop is 1.90% and 1.56% at 1 GHz and 1.53% and 1.25% at 800 MHz on ``VDD`` and ``VSS``. The mutants check caught 29 of 30 and 18 of 20 in control at each grade. Two control mutants survive, ``u_recency.match[9]`` and ``u_large_1.lookup_index[3]`` stuck at 0, in logic that release 3.0 did not change (Braniewo BPU design review, Release 3.0, Y8). Every project check passed but the clock insertion check, which fails at SS on the register skew of 54.1 ps at both grades, and ``make signoff`` therefore exits with 2. The check lines are in ``signoff_r37.txt``.

In the same checkout ``make -j 4 views`` wrote the views in 2 min 44 s and ``make -j 4 check-views`` passed at both grades in 5 min 30 s: the timing models are at most 0.22 ps optimistic on any arc at SS and FF against the routed block with the sign-off extraction (setup of ``res_mispredict`` at SS), the standalone constraints lie within 0.00 ps of the source constraints in every mode and corner, and the SPEF view equals sign-off's. The LEF abstract is 237.6 x 120.96 um with 185 pins.

A CI trial on a clean clone of 20722e0 (``CI=true``, empty HOME, 4 threads), run beside the release run, passed 25 steps of 25 in 23 min 17 s.

