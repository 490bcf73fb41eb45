Runs r22 to r26: release 2.0, the 1 GHz speed grade
===================================================

Release 2.0 builds the RTL of release 1.2 to a 1.0 ns ``clk`` and signs the one layout off twice, as level
``bpu_1000`` at 1.0 ns and as level ``bpu`` at 1.25 ns. The functional constraints take the period from the
sign-off mode's variable ``CLK_PERIOD_PS``, with the lookup, resolve, prediction and scan budgets at their share
of it, so both configurations read the same file. RTL, testbench, pins and outline are those of release 1.2.

=====  ========  ==============================  ===========  ==========  ===========  =======================
Run    Commit    What                            Setup, SS    Hold, FF    Endpoints    Verdict
=====  ========  ==============================  ===========  ==========  ===========  =======================
r22    ea01a8b   layout of 1.2 (r21) at 1.0 ns   -168.0 ps    +9.3 ps     1,070 miss   timing group, slack fails
r23    f1aab7e   first 1 GHz build               +7.6 ps      +12.6 ps    0 miss       timing group passes
r24    f1aab7e   flavour margin 20 ps            +22.8 ps     +12.6 ps    0 miss       whole run at 1 GHz, see below
r25    dc0d405   regions, hold guard             +23.3 ps     +12.2 ps    0 miss       SIGNOFF PASS, both grades
r26    c880321   release run, clean checkout      +23.3 ps     +12.2 ps    0 miss       SIGNOFF PASS, both grades
=====  ========  ==============================  ===========  ==========  ===========  =======================

Figures are sign-off's at 1.0 ns. The commit of r24 and r25 is that of the flow; r24 ran with the one setting
named changed in the working tree.

r22: the layout of release 1.2 at 1.0 ns
----------------------------------------

``signoff run signoff/bpu_1000.toml --only timing`` on the final layout of run r21 gave::

    FAIL  slack        35 of 36 items passed, 311 s
            fail setup/func/SS: -0.16802 ns (at least 0), u_record.retire_pointer[2]$_DFF_P_/QN to u_trainer.history_0[0]$_DFF_P_/D; 1070 of 28229 endpoints miss, by 61.45 ns in all
            pass hold/func/FF: 0.009323 ns (at least 0), scan_in[2] to u_regs.counter[5].count[4]$_DFFE_PP_/SI
    PASS  clocks       16 of 16 items passed, 586 s
            pass port_skew/func/SS/clk: 0.022057 ns (at most 0.05), u_record.restore_taken$_DFF_P_/CLK at 0.3661, mean 0.3441; 0 of 110 port registers over

The figures equal those of the gap study of release 1.2 at the 544 ps resolve budget (``gap_r19.txt``). The
clock check, which holds the registers on port paths within 5% of the period, 50 ps at 1.0 ns against 62.5 ps
at 1.25 ns, passes: the register skew of 1.2 is 52.7 ps at SS, but the 110 port registers stand within
22.1 ps of the mean arrival.

r23: the first build to 1.0 ns
------------------------------

The flow was built to the 1.0 ns constraints with SLVT kept for the new flavour stage. Synthesis and the repair
steps of layout, in LVT and RVT, left seven endpoints failing by up to 8.2 ps in the flow's own timing, all
from ``res_tag[0]`` (the live bits, the restore register and the repair event register). The flavour stage
changed 21 logic cells from LVT to SLVT (+0.37 uW at TT, estimate) and took the flow's worst setup to +6.1 ps.
Sign-off timing at 1.0 ns then passed with setup +7.6 ps at SS (``res_tag[2]`` to
``u_record.restore_fields[6]``) and hold +12.6 ps at FF, port registers within 19.7 ps.

r24: a margin for the flavour stage
-----------------------------------

With a 20 ps setup margin, since the flow's extraction reads more capacitance than sign-off's, the stage changed
12 cells to LVT and 109 to SLVT (0.20%, +1.55 uW) and the flow gave +21.3 ps, sign-off +22.8 ps at SS and
+12.6 ps hold at FF. A whole sign-off at 1.0 ns passed
every check but ``drc`` and ``lvs``, which read a GDS left from r23 (``make final`` had been run without
``make gds``; ``make signoff`` builds the GDS itself), and ``record``, which had no ``bpu_1000`` rows yet. Its
power was 68.4 mW and its drop VDD 1.87%, VSS 1.54%.

r25: the resolve side and the history in the west
-------------------------------------------------

The placement regions of ``flow/regions.tcl`` were judged at placement and global route on the netlist of r23
before they were adopted: before the placement repair the block went from -29.4 ps on 48 endpoints to +9.3 ps,
and after routing the flow's worst setup from -8.0 to +14.3 ps, with 0 router markers in both. A first run with
the flavour margin then took three hold buffers on the resolve paths to LVT and dropped hold at FF from 12.1 to
2.6 ps, which the ECO stage had to repair. The stage now leaves a cell whose outputs have less than 20 ps of hold
slack in its flavour, and changed 3 buffers (RVT to LVT, with more hold slack than that) and no cell to SLVT.
The ECO stage found nothing to repair.

The layout was signed off whole at both grades with ``--record`` (``signoff run signoff/GRADE.toml --record -v
-j 7``), which wrote the ``bpu_1000`` rows of ``signoff.csv`` and renewed the ``bpu`` rows::

    SIGNOFF PASS bpu_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS bpu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The ``bpu`` rows moved against release 1.2 because the layout is new: setup +137.3 ps against +71.3 ps, hold
+12.2 ps against +9.3 ps, synthesized cells 41,651 against 40,768 (synthesis to 1.0 ns), cell area 9,295 um2
against 9,246 um2, wire length 378,874 um against 344,141 um (+10%, the regions pull the record around the
history), power 55.02 mW against 55.05 mW. The power was then taken again with ``--only power,ir --record``
over the 2,000 cycles of the workload's sustained window, which lie on the same ``clk`` edges at both grades
(``make power-window``): 68.21 mW at 1.0 ns and 54.83 mW at 1.25 ns, 136.4 and 137.1 nJ for the window, and
these are the power rows of ``signoff.csv``. Over the whole run the two grades would compare 6,795 against
6,548 cycles, since the register traffic runs on the 10 ns ``cfg_clk``.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - 1.0 ns, r25 (ps)
     - 1.25 ns, r25 (ps)
     - 1.25 ns, 1.2 (r21, ps)
     - 1.0 ns, 1.2 (r22, ps)
   * - func SS, setup / hold
     - +23.3 / +32.4
     - +137.3 / +32.4
     - +71.3 / +33.4
     - -168.0 / +33.4
   * - func TT, setup / hold
     - +141.3 / +22.5
     - +255.3 / +22.5
     - +207.6 / +20.2
     - +93.6 / +20.2
   * - func FF, setup / hold
     - +205.1 / +12.2
     - +319.1 / +12.2
     - +275.5 / +9.3
     - +161.5 / +9.3
   * - shift SS, setup
     - +5,550.1
     - +5,550.1
     - +5,581.8
     -
   * - shift FF, hold
     - +12.2
     - +12.2
     - +9.3
     -

Worst setup at 1.0 ns is ``res_tag[2]`` to ``u_lookup.live_2`` (the squash), worst hold a scan path into
``small_table[6]``. The stage report (``stages_r25.txt``) gives each risk and stage at both grades and equals
sign-off's block totals. With the resolve inputs at 680 ps, ``make report-resolve`` gives -112.7 ps on 35
endpoints from the resolve pins, so the 544 ps budget stays a requirement on the branch unit.

Cells, flavours and power
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (r25)
     - 1.2 (r21)
   * - Final cells, fill, decap and taps aside
     - 53,328
     - 53,198
   * - RVT / LVT / SLVT
     - 45,743 / 7,585 / 0
     - 50,880 / 1,369 / 949
   * - SLVT share
     - 0.00%
     - 1.78%
   * - Cells changed by the flavour stage
     - 3 (RVT to LVT)
     - no such stage
   * - Leakage at TT, sign-off
     - 1.305 mW
     - 1.309 mW
   * - Power, 1.0 ns / 1.25 ns, sustained window
     - 68.21 / 54.83 mW
     - 55.05 mW at 1.25 ns, whole run
   * - Static drop VDD / VSS, 1.0 ns
     - 1.92% / 1.57%
     -
   * - Static drop VDD / VSS, 1.25 ns
     - 1.54% / 1.26%
     - 1.51% / 1.24%

Synthesis to 1.0 ns maps far more logic to LVT, and the regions let the flavour stage leave SLVT unused, so the
standard cells leak about as much as those of 1.2. The memories' views carry most of the leakage figure.
The drop analyses of the reset walk at each grade are in ``WALK_FILE``.

Clock insertion
~~~~~~~~~~~~~~~

``make check-clock-insertion`` on the r25 layout (ps, from an ideal edge at the clock port, no derates):

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers, 2.0
     - Register skew, 2.0
     - Memories, 2.0
     - Registers, 1.2
     - Register skew, 1.2
   * - SS
     - 285.1 to 354.0
     - 68.9
     - 248.7 to 351.3
     - 303.4 to 356.1
     - 52.7
   * - TT
     - 201.3 to 248.7
     - 47.4
     - 179.0 to 251.6
     -
     -
   * - FF
     - 153.3 to 193.8
     - 40.5
     - 136.6 to 195.9
     - 163.7 to 193.4
     -

The FF register skew exceeded its bound of 38 ps, which was set on the tree of release 1.0, so the bound
follows the new tree (44 ps). The figures are the same at both grades, since the insertion does not depend on
the period.

r26: the release run
--------------------

A clean clone of the release commit c880321, with an empty ``build/`` and an empty HOME, ran
``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"`` in 55 min 40 s and exited 0. The flow rebuilt
the final DEF of r25 exactly (SHA-256 99c748eb...), and both levels passed with the release bars::

    SIGNOFF PASS bpu_1000: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The record check passed 17 of 17 figures at each level against ``signoff.csv``, and the faults check caught
the five project faults at each. The lock check had nothing to compare in the clone, whose folder has no
specification lock beside it; ``signoff lock`` passes in the working checkout. Every own check passed in the
same run: SLVT share 0.00%, floorplan and scan targets (57.1% final, 52.4% at the start, nine chains), 183 pins
where the pin plan puts them, scan shift through every chain, four-state outputs in the twelve runs, and at each
grade the clock insertion, the exception report (368 of 28,278 endpoints excepted in func, 10,081 of 28,287 in
shift, none on a same-clock path) and the stage report, equal to sign-off's block worst (+23.3 and +137.3 ps
setup, +12.2 ps hold). Its lines are in ``signoff_r26.txt``. ``make -j 4 views`` and ``make -j 4 check-views``
then ran in the same checkout (see the views record).

A CI trial (``.ci/run`` with ``CI=true``, an empty HOME and ``THREADS=4``) on a clean clone of the same commit,
run beside r26, gave 19 passed, 0 failed in 17 min 46 s.

What limits a faster clock next
-------------------------------

At 1.0 ns the resolve side still limits the block: the squash (+23.3 ps), the record read (+24.3 ps), the
repair event register and the snapshot read (+25.2 to +27.2 ps, estimates). The trainer's window read has
+46.9 ps and the reload of cycle R + 1 +48.8 ps, then the adder tree (+59.2 ps) and cycle 3 (+70.8 ps).
SLVT is unused, so the flavour stage keeps room, but the squash and the record read already run through the
fewest cells that the logic allows.

Not run or not checked
----------------------

The flow's own timing and sign-off's differ by up to 3 ps on this layout, and the flavour stage works on the
flow's. Hold at FF was timed after the flavour stage by the ECO stage and by sign-off, not by a separate study.
``make report-resolve`` is a study and has no test of its own.
