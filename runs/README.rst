Runs
====

Each row is a run of the flow. WNS and TNS are setup at the slow corner in mode func, and hold is at the
fast corner, all from the flow's own report at the last stage reached (extracted from r3 on). Overflow is
that of global routing and DRC the router's markers. Area is the standard cells and macros, utilization
that area over the core. Runs r0 to r9 had 12 small tables and ran before the flow was committed. From r10
on there are 16, and the commit named is that of the RTL, with the flow as it stood at that run. A dash
marks a figure that the run did not give.

=====  ========  ===================  ========  ==========  =========  ========  =====  ==========  ===========
Run    Commit    Stage reached        WNS ps    TNS ps      Hold ps    Overflow  DRC    Area um2    Utilization
=====  ========  ===================  ========  ==========  =========  ========  =====  ==========  ===========
stub   none      detailed route       +25.7     0           +15.0      0         14     -           53.8%
r0     none      placement            -195.2    -202,224    -          -         -      -           52.7%
r0b    none      placement            -119.0    -75,312     -          -         -      -           52.7%
r1     none      detailed route       -69.2     -           +15.0      0         0      -           52.8%
r2     none      final                +44.5     0           +13.1      0         0      -           52.4%
r3     none      final                -         -           +13.6      0         0      -           -
r4     none      final                +23.6     0           +13.6      0         0      -           52.2%
r5     none      drop analysis        +23.6     0           +13.6      0         0      -           52.2%
r6     none      floorplan (stopped)  -         -           -          -         -      -           -
r7     none      floorplan            -         -           -          -         -      -           -
r8     none      GDS                  +43.1     0           +10.9      0         0      14,547      58%
r9     none      GDS, views           +43.1     0           +10.9      0         0      14,547      58%
r10    ba956ba   sign-off (whole)     +35.0     0           +12.9      0         0      15,632      57%
r11    c279f55   GDS                  +52.8     0           +13.1      0         0      -           -
r12    c279f55   GDS                  +64.0     0           +7.9       0         0      -           -
r13    c279f55   sign-off (groups)    +45.1     0           +7.6       0         0      15,362      56%
r14    c279f55   sign-off (whole)     +40.6     0           +7.8       0         0      15,362      56%
r15    aaa6a11   release sign-off     +40.6     0           +7.8       0         0      15,362      56%
r16    e73ed92   sign-off (whole)     +40.6     0           +7.8       0         0      15,364      56%
r16f   e73ed92   final                +57.6     0           +13.6      0         0      15,473      57%
r17    0b8a8cc   release sign-off     +40.6     0           +7.8       0         0      15,364      56%
r18    e52ab86   sign-off (whole)     +57.6     0           +13.6      0         0      15,473      57%
r19    59129cc   sign-off (whole)     +68.7     0           +10.3      0         0      15,478      57%
r20    9990712   release sign-off     +68.7     0           +10.3      0         0      15,478      57%
r21    9043d9a   release sign-off     +68.7     0           +10.3      0         0      15,478      57%
r22    9043d9a   sign-off (timing)    -168.0    -61,450     +9.3       -         -      -           -
r23    f1aab7e   sign-off (timing)    +7.6      0           +12.6      0         0      15,569      57%
r24    f1aab7e   sign-off (whole)     +22.8     0           +12.6      0         0      15,552      57%
r25    dc0d405   sign-off (whole)     +23.3     0           +12.2      0         0      15,527      57%
r26    c880321   release sign-off     +23.3     0           +12.2      0         0      15,527      57%
r27    cae6711   sign-off (whole)     +25.0     0           +10.9      0         0      15,805      58%
r28    b01bae9   sign-off (whole)     +26.8     0           +9.9       0         0      15,762      58%
r29    b01bae9   sign-off (record)    +26.8     0           +9.9       0         0      15,762      58%
r30    1cd3b28   release sign-off     +26.8     0           +9.9       0         0      15,762      58%
r31    1cd3b28   release sign-off     +26.8     0           +9.9       0         0      15,762      58%
r32    6811bb1   change, sign-off     +27.9     0           +9.3       0         0      15,762      58%
r33    6811bb1   sign-off (bench)     -         -           -          -         -      -           -
r34    b9177cf   release sign-off     +27.9     0           +9.3       0         0      15,762      58%
r35    529bb1b   trials, sign-off     +27.8     0           +6.8       0         0      -           -
r36    7e6353a   sign-off (recorded)  +31.9     0           +13.9      0         0      15,642      58%
r37    20722e0   release sign-off     +31.9     0           +13.9      0         0      15,642      58%
r38    bb58ba8   release sign-off     +31.9     0           +13.9      0         0      15,642      58%
r39    39ab352   sign-off at 0.909    -25.6     -132        +13.9      0         0      15,642      58%
r40    39ab352   trial, sign-off      +8.5      0           +5.8       0         0      15,811      58%
r41    d01c242   trial, sign-off      +8.5      0           +4.1       0         0      -           -
r42    d01c242   trial, sign-off      +31.0     0           +3.1       0         0      15,852      58%
r43    a03f282   trials, sign-off     +21.7     0           +9.4       0         0      15,850      58%
r44    785c083   trial, sign-off      +19.8     0           +8.3       0         0      -           -
r45    2f0bcb0   trial, sign-off      +27.9     0           +9.0       0         0      15,857      58%
r46    10a94b6   release sign-off     +27.9     0           +9.0       0         0      15,857      58%
r47    10a94b6   sign-off (recorded)  +27.9     0           +9.0       0         0      15,857      58%
r48    f217350   release sign-off     +27.9     0           +9.0       0         0      15,857      58%
r49    9318c88   capture, sign-off    +27.9     0           +9.0       0         0      15,857      58%
r50    17554d7   sign-off (recorded)  +27.9     0           +9.0       0         0      15,857      58%
r51    7c51832   release sign-off     +27.9     0           +9.0       0         0      15,857      58%
=====  ========  ===================  ========  ==========  =========  ========  =====  ==========  ===========

After r14 the whole sign-off was run once more on the same layout with the final testbench, whose directed checks for the review cases and the test-mode resets had landed meanwhile. It gave SIGNOFF PASS with 29 checks passed, the record among them, and one surviving mutant that no test at the pins can see (the walk counter stepping by 3, which still visits all 256 rows). Its lines are in ``signoff_final.txt``.

Run r15 rebuilt the block from a clean checkout of the release commit, with the outline given as settings and
the new ECO stage, and ran the whole sign-off with the release bars. Its routed block is identical to that of
r14, and its record is ``r15.rst``, with the verdict lines in ``signoff_r15.txt``. ``views.rst`` compares the
hand-off views with the routed block.

Runs r16 and r17 are release 1.1, the functional ECO on r15's routed block, and r16f is the whole flow on the
changed RTL (``make eco-full-flow``). From r16 on the commit named is that of the whole repository, since the
RTL change is a patch in ``eco/``. Their record is ``r16.rst``, with the verdict lines in ``signoff_r17.txt``.
``bpu_layout.png`` now shows the final block of release 1.1.

Runs r18 to r21 are release 1.2, the whole flow on the RTL of release 1.1. r18 moved the pins, r19 keeps those
of release 1.0 through the pin plan, and r20 and r21 are release runs on a clean checkout, r21 of the release
commit. Their record is ``r18.rst``, with the verdict lines in ``signoff_r21.txt``, the stage report in
``stages_r21.txt``, the exception report in ``exceptions_r21.txt`` and the gap at 1.0 ns in ``gap_r19.txt``. ``bpu_layout.png`` now shows the final block of release 1.2.

Runs r22 to r26 are release 2.0, the 1 GHz speed grade. r22 is the final layout of release 1.2 timed by
sign-off at 1.0 ns, r23 to r25 are whole-flow builds to 1.0 ns, and r26 is the release run of commit c880321 on a
clean checkout. From r22 on, WNS, TNS and hold are
sign-off's at 1.0 ns. Their record is ``r22.rst``,
with the verdict lines in ``signoff_r25.txt`` and ``signoff_r26.txt`` and the stage report of both grades in
``stages_r25.txt``.

Runs r27 to r31 are release 2.1, the base layers of release 2.0 with spare cells. r27 is the first build with
the spares on the clock tree script of release 2.0 (1 GHz only), r28 the final layout at both grades, r29 the
same layout again with ``--record``, and r30 and r31 the release runs of commit 1cd3b28 on a clean checkout. r30
stopped because the disk was full, and r31 gave SIGNOFF PASS at both grades. Their record is
``r27.rst``, with the verdict lines of r28 and r29 in ``signoff_r29.txt``, of r30 in ``signoff_r30.txt`` and of r31 in
``signoff_r31.txt``, the stage report of both grades in
``stages_r28.txt``, the reserve table in ``reserve_r28.txt`` and the spare report in ``spares_r28.txt``.
``bpu_layout.png`` and ``bpu_units.png`` show the final block of release 2.1, the spare clusters ringed in the
second.

Runs r32 to r34 are release 2.2, the first metal-only change, on the base layers of release 2.1. r32 is the
sign-off of the changed layout's layout checks at both grades with ``--record``, r33 that of its testbench
checks, and r34 the release run of commit b9177cf on a clean checkout. The area and utilization are those of the
cells of release 2.1, which the change keeps. Their record is ``r32.rst``, with the verdict lines of r32 and r33 in
``signoff_r32.txt`` and of r34 in ``signoff_r34.txt``, the change's gates, nets and the slack read before it in
``change_r32.txt``, the comparison of every endpoint with release 2.1 in ``slack_compare_r32.txt`` and the spares
used and left in ``spares_r32.txt``. ``bpu_change.png`` shows
the change.

Runs r35 to r37 are release 3.0, the respin of the base layers with the function of release 2.2 and less power. r35
is the series of trial layouts that chose the clock gates and the tree (its row gives trial g3), r36 the recorded
sign-off of the final layout at both grades with the project's checks, and r37 the release run of commit 20722e0 on
a clean checkout. Their record is ``r35.rst``, with the power breakdown of the final layout in
``power_30_bpu_1000.txt`` and ``power_30_bpu.txt``, the stage report with its floors in ``stages_r36.txt``, the clock
insertion with the memory offsets in ``clock_r36.txt`` and the release verdicts in ``signoff_r37.txt``.
Runs r39 to r48 are release 4.0, the 1.1 GHz grade. Their WNS, TNS and hold are sign-off's at 0.909 ns. r39 timed
the final layout of release 3.0 at 0.909 ns, r40 to r45 are the trial layouts of the grade (r41 had the flavour margin of
d01c242 without its first step, r43 gives trial a1 with the flavour stage of r42, and r45 is the final layout), r46
the first release run of commit 10a94b6, whose level ``bpu_1100`` failed only sign-off's record check, r47 the
recorded runs of the checks that give the record's figures at the three levels on that layout, and r48 the release
run of commit f217350 on a clean checkout. Their records are ``r39.rst`` and ``r48.rst``, with the stage report of the
gap in ``stages_r39.txt``, that of the final layout in ``stages_r47.txt``, the clock insertion in ``clock_r47.txt``,
the power breakdowns in ``power_40_bpu_1100.txt``, ``power_40_bpu_1000.txt`` and ``power_40_bpu.txt``, and the
release verdicts in ``signoff_r48.txt``. ``bpu_layout.png`` and ``bpu_units.png`` show the final block of release 4.0.

Runs r49 to r51 are release 4.0.1, the hand-off of the layout of release 4.0 with mode ``capture``. r49 timed the
layout in the new mode at the three levels (commit 9318c88) and ran the ``scan_en`` report, the exception report over
three modes and the view check (up to commit 5af0542), r50 recorded again the figures that the third mode and the
new bench moved (committed in 17554d7), and r51 is the release run of commit 7c51832 on a clean checkout. Their
record is ``r49.rst`` (r49 and r50) and ``r51.rst``, with the capture slack and the ``scan_en`` report in
``capture_r49.txt``, the exception report in ``exceptions_r49.txt``, the view check in ``views_r49.txt`` and the
release verdicts in ``signoff_r51.txt``.

Run r38 is release 3.0.1, the release run of commit bb58ba8 on a clean checkout. The netlist and layout are those of release 3.0 (the same final DEF), and the release changes the testbench and its models. Its record is ``r38.rst``, with the release verdicts in ``signoff_r38.txt`` and the clock gap report of the layout of r36 in ``clock_gap_r36.txt``.

``power_22_bpu_1000.txt`` and ``power_22_bpu.txt`` hold the power breakdown of the release 2.2 layout at each grade,
read by ``make report-power`` from the sign-off folders of r32. It is the baseline of release 3.0. The standard
cells, which are every cell but the ten memories with their wires and the clock tree, draw 12.647 mW of 68.271 mW at
1 GHz and 10.124 mW of 54.881 mW at 800 MHz.

``synthesis.rst`` records the first synthesis, its cells per module and the choice of 16 small tables.

The stub ran on a stand-in netlist and proved only the scripts. Runs r0 to r9 are described in
``r0.rst``. Records of the others: ``r10.rst`` (the first whole sign-off), ``r11.rst`` (scan chains cut at a
synchronizer), ``r13.rst`` (r12 and r13, clock buffers for the memories) and ``r14.rst`` (supply straps on
M8 and M9). The sign-off verdicts are excerpted in ``signoff_r10.txt`` and ``signoff_r14.txt``.

``bpu_layout.png`` shows the final block at 0.5 um a pixel, drawn by ``make runs/bpu_layout.png`` from the final
DEF.

``signoff.csv`` holds the main figures as the sign-off command recorded them, written by ``signoff run --record``:
those of ``bpu_1100``, ``bpu_1000`` and ``bpu`` from r50 (release 4.0.1; r47, r36 and r29 before), and those of ``bpu_1000-eco`` and
``bpu-eco``, the configurations of release 2.2, from r32 and r33 (``bpu-eco`` held release 1.1's from r16
before). Later whole runs are held to them within 2%.
