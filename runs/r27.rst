Runs r27 to r31: release 2.1, spare cells
=========================================

Release 2.1 is the layout of release 2.0 built again with 67 clusters of spare cells (1,369 cells) placed after
global placement, so that a later fix can be a change of metal and vias alone. RTL, testbench, constraints,
pins, outline, placement regions and both speed grades are those of release 2.0. The spares are the
specification's (Braniewo BPU design specification, Spare cells).

=====  ========  ======================================  ===========  ==========  =================================
Run    Commit    What                                    Setup, SS    Hold, FF    Verdict
=====  ========  ======================================  ===========  ==========  =================================
r27    cae6711   spares, clock tree script of 2.0         +25.0 ps     +10.9 ps    record fails; tree over its bound
r28    b01bae9   spares, memory taps, cfg_clk leaves      +26.8 ps     +9.9 ps     record fails, all else passes
r29    b01bae9   r28 again with ``--record``              +26.8 ps     +9.9 ps     SIGNOFF PASS, both grades
r30    1cd3b28   release run, clean checkout              +26.8 ps     +9.9 ps     faults could not run, disk full
r31    1cd3b28   release run, clean checkout, again       +26.8 ps     +9.9 ps     SIGNOFF PASS, both grades
=====  ========  ======================================  ===========  ==========  =================================

Figures are sign-off's at 1.0 ns (level ``bpu_1000``); hold is the same at both grades. r27 ran at 1 GHz only,
r28 to r31 at both grades (r30 stopped in its second). The commit of r27 is that of the spare stage, built with the clock tree script as
it stood in release 2.0.

r27: spares on the tree of release 2.0
--------------------------------------

The first build with the spares passed every check of the whole sign-off at 1 GHz except the record, whose
cell area moved from 9,295.2 to 9,573.2 um2 (tolerance 186). No ``spare_*`` entry was needed in any table of
the configuration: structure, equiv, rtl, crossings, constrained, sdc, clocks, lvs and gatesim passed with the
spares in place. The clock insertion check on its extraction failed at SS::

    clk       13152   272.7   344.9    12   224.7   354.2     72.2   129.5    200-373    70  145
    cfg_clk      79    64.6    69.6     0       -       -      5.0     5.0     60-71      5    5
    CLOCK INSERTION FAIL clk register skew 72.2 ps is over 70 ps; cfg_clk register skew 5.0 ps is over 5 ps; ...

Cause of the skew
-----------------

The registers of release 2.0 sat 285.1 to 354.0 ps from the ``clk`` port at SS, 68.9 ps apart, against 303.4
to 356.1 ps (52.7 ps) in release 1.2. Its tree and that of release 1.2 were compared register by register with
sign-off's extraction, and the trees of the spare layout the same way.

1. Late end. Each memory's clock buffer tapped the register leaf whose driver stood nearest the memory's
   corner, while the buffer itself stands at the memory's pin edge. Its input wire, up to about 85 um, loaded
   a leaf net that the tree builder had balanced, and the 2,681 registers behind those nets reached 354.0 ps
   against 344.7 ps elsewhere in release 2.0 (356.1 against 347.2 ps in release 1.2). The tap is now the leaf
   nearest the buffer's own place. Removed.
2. Early end. The tree builder hangs plain register leaves on tree buffers that also drive clock gates, and
   the plain registers there arrive a gate's delay, 8 to 23 ps, ahead of the gated registers beside them.
   Release 2.0 had 21 such buffers carrying 876 registers, and its ungated registers stood 6 cells from the
   port against 7 to 8 in release 1.2, which had one such buffer (71 registers). On the final layout about 340
   registers below 285 ps at SS sit on plain leaves under such buffers, and the earliest is
   ``u_sum.partial[30]`` at 273.4 ps. Not removed: every remedy below widened the spread on this placement.
3. The check's skew takes the latest late arrival against the earliest early arrival at one corner. With no
   derates each register clock pin still shows about 23 ps between its early and its late arrival at SS (up to
   30 ps behind clock gates), and 4 ps on ``cfg_clk``. This gap lies inside every skew figure of the check,
   those of releases 1.2 and 2.0 included. Its cause was not found: the timer crashed on the path reports that
   would show it.
4. ``cfg_clk``. The tree built four leaves of about twenty registers where release 2.0 had seven smaller ones,
   and the edges of those leaves alone took the skew to 5.0 ps. Each of its leaves with more than 12
   registers is now split in two by location.

Each remedy was built from the same placement and timed with the flow's extraction (register skew of ``clk``,
ps; the bounds are 70, 50 and 44):

==============================================================  =====  ====  ====  ===============================
Tree                                                            SS     TT    FF    Note
==============================================================  =====  ====  ====  ===============================
script of release 2.0 (r27)                                     71.8   47.4  37.3  ``cfg_clk`` 5.0
plain leaves under gate drivers to BUFx4, or a BUFx4 ahead      73.1   52.0  42.5  109 leaves given a buffer
memory taps                                                     65.2   45.6  35.9  ``cfg_clk`` 5.1
memory taps, plain leaves under gate drivers to BUFx4           68.9   48.3  38.2
memory taps, BUFx4 ahead of leaves 12 ps early in the estimate  65.9   43.7  34.0  43 leaves, latest later
memory taps, BUFx12 ahead of the same leaves                    72.0   46.1  34.5
memory taps, early leaves a size smaller, 4 rounds              72.9   52.1  40.9  early end earlier still
memory taps, plain leaves of each gate driver on a copy of it   142.5  94.0  68.1  windows broken
memory taps, sink clusters of 16                                60.8   47.1  39.2  a memory at 192.6 ps, under 200
memory taps, ``cfg_clk`` leaves split (r28)                     66.9   46.7  36.3  ``cfg_clk`` 4.7
==============================================================  =====  ====  ====  ===============================

The placement estimate that the tree stage sees does not predict the routed early end closely enough, and a
buffer put ahead of a leaf adds 25 to 45 ps where 8 to 23 ps are needed, so the pads overshoot and become the
new late end. Smaller leaf buffers lighten their parent's net, which makes their siblings earlier. The tree
of r28 keeps the memory taps and the split ``cfg_clk`` leaves.

r28: the final layout
---------------------

Whole sign-off of both grades on the final DEF (SHA-256
``6b482cf1e8f551c254cc956405ce9cc36fdeb1541b0c8771fad8a344ed36c0f0``, built at 8 threads)::

    SIGNOFF FAIL bpu_1000 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels
            fail cell_area_um2: 9529.9, recorded as 9295.2 (within 186)
    SIGNOFF FAIL bpu (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

Every other check passed at both grades, and so did every check of the project's own: SLVT share 0.11%,
floorplan and scan targets (57.9% final, 52.4% at the start, nine chains), 183 pins of the pin plan, scan
shift through all nine chains, the spare check, four-state outputs in twelve runs, the power window of both
grades, and at each grade clock insertion, exception coverage and the stage report.

=========================  ===================  ===================  ====================  ====================
Figure                     2.1 at 1 GHz         2.0 at 1 GHz         2.1 at 800 MHz        2.0 at 800 MHz
=========================  ===================  ===================  ====================  ====================
Setup, func SS / TT / FF   +26.8/+141.7/+204.5  +23.3/+141.3/+205.1  +140.8/+255.7/+318.5  +137.3/+255.3/+319.1
Hold, func FF / TT / SS    +9.9/+21.6/+32.9     +12.2/+22.5/+32.4    the same              the same
Shift, setup SS / hold FF  +5,553 / +9.9        +5,550 / +12.2       the same              the same
Cells (spares)             55,368 (1,369)       53,328               the same              the same
RVT / LVT / SLVT           47,435/7,874/59      45,743/7,585/0       the same              the same
Power, sustained window    68.27 mW             68.21 mW             54.88 mW              54.83 mW
Leakage at TT              1.306 mW             1.305 mW             the same              the same
Static drop VDD / VSS      1.92% / 1.56%        1.92% / 1.57%        1.54% / 1.26%         1.54% / 1.26%
Register skew SS / FF      66.0 / 36.0 ps       68.9 / 40.5 ps       the same tree         the same tree
=========================  ===================  ===================  ====================  ====================

Setup at SS gained 3.5 ps: the worst path is now the snapshot read address from ``res_valid`` (+26.8 ps, a
memory pin, estimate), and the squash of release 2.0 (``res_tag[2]`` to ``u_lookup.live_2``, +23.3 ps) has
+30.4 ps. Hold at FF lost 2.3 ps, within the 5 ps allowed: the worst hold path is now ``res_tag[3]`` to the
read address of ``u_snapshot.u_rf_0`` (+9.9 ps, estimate), and the same path to the other register file was
the worst of that row in release 2.0 (+12.9 ps). With the new tap of its clock buffer, the register file's
read clock arrives 7.0 ps later at FF (213.5 against 206.5 ps) and the data from the pin 3.9 ps later, and
the resolve inputs, whose minimum input delay is 0, keep that much less hold margin. The worst hold path of
release 2.0, a scan connection into ``small_table[6]`` (+12.2 ps), is no longer the worst; the worst scan
connection has +12.4 ps.

Clock insertion of the final layout against the bounds of release 2.0, which are unchanged::

    clock insertion at SS, clk period 1000 ps, from an ideal edge at the clock port, no derates (ps)
    clock     flops     min     max  mems     min     max     skew skew all      window skew  all
    clk       13152   273.4   339.4    12   225.4   343.5     66.0   118.1    200-373    70  145
    cfg_clk      79    63.9    68.6     0       -       -      4.7     4.7     60-71      5    5
    clock insertion at FF ...
    clk       13152   155.8   191.7    12   130.9   195.3     36.0    64.4    112-204    44   78
    cfg_clk      79    36.1    39.6     0       -       -      3.5     3.5     33-41      5    5

At TT the registers lie 199.0 to 245.1 ps (46.1 ps, bound 50). Every register and memory pin stays in the
windows of release 2.0, so a chip balanced to them needs no change. The skew is 2.9 ps below that of release
2.0 at SS and 4.5 ps at FF, and 13.3 ps above that of release 1.2 at SS.

Spares
~~~~~~

From ``make report-spares`` on the final layout and sign-off's power of each instance:

* 67 clusters: 53 on the grid, 4 doubled at the interface groups, 10 added for reach; 1,369 cells, 147.4 um2,
  RVT 1,168 and LVT 201; 2.53% as many as the 53,999 functional cells (2.47% of all 55,368).
* By kind: ``inv`` 229, ``and2``, ``and3``, ``and4`` and ``or2`` 79 each, ``nand2``, ``nor2``, ``ao22``,
  ``oa21`` and ``sdff`` 71 each, ``xor2``, ``buf``, ``hold``, ``inv_lvt``, ``nand2_lvt``, ``nor2_lvt`` and
  ``tielo`` 67 each.
* Power of the spare instances in sign-off's power run: 86.5 uW at 1 GHz and 69.3 uW at 800 MHz, almost all
  the internal power of the 71 spare flip-flops' clock pins; leakage 0.29 uW. The tree's wires and buffers
  that feed them count with the tree.
* Every functional cell stands within 25 um of a full cluster, at most 22.5 um (centre to centre).
* Each interface group holds twice the change of release 1.1 within 25 um of its middle register. Every
  register of the lookup inputs (56), prediction outputs (18) and register port decode (44) has twice the
  change within 25 um of itself, and 11 of the 12 CONTROL and ID registers: ``u_regs.threshold[0]`` stands
  38.3 um from the others, beside the adder tree.
* The 18 cells of the change of release 1.1, each put on the nearest unused spare of its kind from the mean
  place of the registers it joins: at most 14.3 um, 7.3 um on average; two take an LVT copy as the nearer.

Reserve for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From the stage report at 1 GHz (``build/bpu/reports/reserve_bpu_1000.txt``; excerpt in ``runs/reserve_r28.txt``).
The smallest entries are the snapshot read address (+26.8 ps setup, +9.9 ps hold, estimates), the record read
(+29.2, +18.7), the squash (+30.4, +23.8), ``u_regs`` (+29.9, +14.4), the trainer (+43.6, +29.8) and cycle 5 with
cycle R + 1 (+48.2). Hold in mode ``func`` counts the scan inputs: away from the chains the small tables keep
+34.5 ps and ``u_history`` +37.5 ps.

r29 and r30
-----------

``signoff run signoff/bpu_1000.toml --record`` and then the same for ``signoff/bpu.toml``, each a whole run on the
final layout of r28, gave::

    SIGNOFF PASS bpu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and renewed the rows of both levels in ``runs/signoff.csv``:

====================  ==============  ==============  ==================================================
Figure                2.0 (r25)       2.1 (r29)       Reason
====================  ==============  ==============  ==================================================
``cell_area_um2``     9,295.2         9,529.88        the spares (147.4 um2) and 454 more hold buffers
``timed_endpoints``   56,567          56,709          the 71 spare flip-flops in each of the two modes
``setup_slack_ns``    0.02334         0.02684         at 1 GHz; 0.13734 and 0.14084 at 800 MHz
``hold_slack_ns``     0.012246        0.009871        the register files' read clock (r28 above)
``power_mw``          68.2091         68.27           at 1 GHz, the spare flip-flops' clock pins among it;
                                                      54.8317 and 54.8808 at 800 MHz
``wire_length_um``    378,874         378,905         the new placement and tree
====================  ==============  ==============  ==================================================

r30 and r31: the release runs
------------------------------

The release commit is 1cd3b28. r30 ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"`` on a clean
clone of it with an empty HOME. At 1 GHz every check passed but the faults, which could not run: the command
copies the project for each fault, and the machine's disk, filled by the builds of the trees tried above, had
no room (``[Errno 28] No space left on device``). The run was stopped during the 800 MHz grade, the builds of
the trees were removed, and r31 ran the same command again on a fresh clone of the same commit.

r31 gave, in 54 min 25 s with exit 0 (``signoff_r31.txt``)::

    SIGNOFF PASS bpu_1000: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

with the record of 17 figures and the five faults passed at both grades, and every check of the project's own
passed: SLVT share 0.11%, floorplan and scan targets, 183 pins of the pin plan, scan shift through all nine
chains, the spare check (67 clusters, 1,369 cells, 71 flip-flops traced), four-state outputs in twelve runs,
the power window of both grades, and at each grade clock insertion, exception coverage and the stage report.
Its final DEF has the SHA-256 of r28, ``6b482cf1e8f551c254cc956405ce9cc36fdeb1541b0c8771fad8a344ed36c0f0``.
In the same checkout ``make -j 4 views`` (2 min 30 s) and ``make -j 4 check-views`` (5 min 31 s) passed at both
grades: the models are at most 0.15 ps optimistic on any arc (setup at ``lkp_tag[4]`` at SS), and the
standalone SDC files within 0.00 ps of the source constraints. The CI trial (``.ci/run`` with ``CI=true``, an empty HOME and 4 threads) on a clean clone of the same
commit, run beside r30, gave 23 passed and 0 failed in 18 min 4 s.

Not run in r30 or r31: the lock check (the clone had no lock folder beside it; ``signoff lock`` passes in the
working checkout) and the drop studies of the integration notes, which were not repeated on release 2.1.

Not run or not checked
----------------------

* The early end of the clock tree (item 2 above) stays; the skew is not back at the 52.7 ps of release 1.2.
* The per-pin gap between early and late arrival inside the skew figure is not explained.
* ``u_regs.threshold[0]`` has no doubled cluster within 25 um of itself, and the prediction output registers
  away from the east edge are covered by the grid's clusters, not by their doubled cluster.
* Spare power is sign-off's figure for the spare instances alone; the share of the clock tree that they load
  is not separated.
* The spare check compares the final layout with the placed layout of the same build. A later metal-only
  change must point it at the placed layout of release 2.1.
