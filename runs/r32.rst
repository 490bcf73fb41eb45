Runs r32 to r34: release 2.2, the first metal-only change
=========================================================

Release 2.2 adds CONTROL.TRAIN_MISPREDICT_ONLY and ID revision 3 (0x42505503) to release 2.1 with the spare cells of its base layers and the wires and vias of the nets that the change touches. The sources, flow and constraints of release 2.1 are unchanged, and the change is a stage on the routed database of release 2.1 with the RTL, model and testbench changes held as patches in ``eco/`` (Braniewo BPU design specification, The first metal-only change).

=====  ========  ==============================================  ===========  ==========  ==================================
Run    Commit    What                                            Setup, SS    Hold, FF    Verdict
=====  ========  ==============================================  ===========  ==========  ==================================
r32    6811bb1   layout checks of both grades, ``--record``       +27.9 ps     +9.3 ps     every layout check passes
r33    6811bb1   testbench checks of both grades, ``--record``    n/a          n/a         every testbench check passes
r34    b9177cf   release run, clean checkout                      +27.9 ps     +9.3 ps     SIGNOFF PASS, both grades
=====  ========  ==============================================  ===========  ==========  ==================================

Figures are sign-off's at 1.0 ns (level ``bpu_1000-eco``); hold is the same at both grades. r32 and r33 ran in the project's checkout on the layout that the change stage built there, which the release run rebuilt byte for byte from a clean checkout. Their commit is that of the recorded figures, whose sources they ran. r32 ran with the first form of the testbench patch, of 14 runs, whose workload run is the same.

Start and slack read first
--------------------------

The 2.1 final DEF rebuilt from the frozen sources at 8 threads has SHA-256 ``6b482cf1...``, equal to run r31's, and the change's make rules stop on any other. The slack of the paths that the change enters and the free spares near them were read first on that layout with the sign-off extraction at 1 GHz (``make report-change-survey``, ``change_r32.txt``):

.. list-table::
   :header-rows: 1

   * - Point on release 2.1
     - Setup, SS
     - Hold, FF
   * - threshold compare output (``u_record._1383_/Y``)
     - +170.0 ps
     - +84.9 ps
   * - the threshold registers' outputs into the compare
     - +170.0 to +324.2 ps
     - +21.6 to +44.7 ps
   * - CONTROL load enable (``u_regs._3917_/Y``)
     - +532.1 ps
     - +86.8 ps
   * - read data bit 0 next state
     - +481.5 ps
     - +50.7 ps
   * - read data bit 2 next state
     - +342.1 ps
     - +41.8 ps
   * - address bits 3:0 zero, 7:4 zero, address 0x01
     - +284.5, +356.6, +532.5 ps
     - not checked

The flag's own path and the threshold's path into the compare share the same worst path, +170.0 ps, far above the +48.2 ps that the reserve table gives for cycle 5 as a whole. One gate on the flag's source was chosen over ten on the threshold. The survey found every kind free within 7 um of the register port's points and within 9 um of the compare.

The change and its route
------------------------

The change stage took the spares listed in the specification: a flip-flop, an AND2, an inverter, two AO22 and the strong buffer in the CONTROL and ID cluster (c56), one AO22 in the register port decode cluster (c55) and an OR2 of the grid (c33) beside the flag's inverter. The route of the 21 nets of the change, with 55,030 other nets held as special wiring, took 6 s and ended with 0 violations, 0 wiring faults and every other net's DEF text equal to that of release 2.1.

The first build tapped the gated write data of PREDICT_DISABLE (``u_regs._0562_``) for the new bit's write data, and sign-off's frozen check failed::

    FAIL  frozen       11 of 13 items passed, 102 s
            fail layer/V4: 1 changes: u_regs._0562_ (VIA45 gone from 67.692 114.54)
            fail layer/M5: 1 changes: u_regs._0562_ (VIA45 gone from 67.692 114.54)

That net has a via to M5 in release 2.1, and its reroute on M2 to M4 removed it. The bit now gates write data bit 2 with the reset's complement in a spare AND2 of its own, whose input nets lie on M4 and below, and the frozen check passes with V4 to M9 unchanged. The flag's net from its inverter to the records, 55 um on M4 to M6, was left alone for the same reason: the OR2 joins the compare's output ahead of the inverter, a net of 13 um on M2 to M4.

Equivalence
-----------

Sign-off's equiv check (the changed layout against the resynthesized changed RTL) and rtl check (13,225 of 13,225 registers' next states against the changed RTL) pass at both grades. The equivalence tool's proof of the changed layout's netlist against the changed RTL ended with no answer (exit 2) with the synthesis stages of release 2.1 as hints, with those of the changed RTL, with none, and with the resets named, because the register pairing found no relation at the snapshot register files' write data. It was replaced by two proofs that pass: the changed RTL against its own synthesis, and that synthesis against the changed layout's netlist (``make eco-equivalence``).

Endpoint slacks against release 2.1
-----------------------------------

``make compare-with-2.1`` compares every endpoint at SS (setup) and FF (hold) in modes func and shift at both grades (``slack_compare_r32.txt``). The first comparison failed 115 endpoints at SS in mode func, every one a port path that moved by about 1.1 ps with no changed net on it. The constraints take the port budgets from the register nearest the mean clock arrival. The change's wires beside the clock tree moved that mean by less than 0.1 ps, and the constraints took ``u_large_1.row_buffer[66]`` in place of ``small_table[14].u_small.row[37].value[4]`` at SS, whose early and late arrivals differ by 2.6 ps from those of the old one. The comparison now reads the reference register on each layout and accepts a port path that moves by no more than the change of its arrivals. At 1 GHz and SS in mode func 234 endpoints moved by more than 1 ps: 77 on paths of the change, 124 port paths (at most 1.3 ps) and 33 beside a new wire (at most 8.6 ps, on a scan path with +797 ps), none unexplained. At FF 71 moved: 65 on paths of the change and 6 beside a new wire (at most 3.3 ps).

.. list-table::
   :header-rows: 1

   * - Path of the change (1 GHz)
     - Setup, SS, before and after
     - Hold, FF, before and after
   * - flag: sum, compare, OR2, inverter, records
     - +170.0 / +137.9 ps
     - +84.9 / +95.8 ps
   * - read data bit 2 term
     - +342.1 / +303.6 ps
     - +77.2 / +74.9 ps
   * - read data bit 0 term
     - +507.1 / +451.8 ps
     - +72.5 / +91.3 ps
   * - address bits 3:0 zero, to an event counter
     - +284.5 / +271.2 ps
     - not checked
   * - CONTROL load and hold enables
     - +532.1 / +483.2 ps
     - +82.3 / +88.7 ps
   * - new register, to the records' flags
     - n/a / +365.8 ps
     - n/a / +64.2 ps
   * - spare flip-flop's chain link
     - +856.2 / +365.8 ps
     - +19.3 / +24.5 ps

Sign-off
--------

r32 ran the layout checks of both configurations with ``--record`` (``signoff_r32.txt``). Every one passed at both grades, antenna N/A as in release 2.1. The frozen check found 0 changes of base layers, pins, outline and every layer from V4 to M9, and the goals 21 nets rerouted and no cell added, removed, moved or resized. r33 ran the testbench checks with ``--record``: 12 runs, coverage 100% of lines and 97.7% of branches, 29 of 30 mutants and 20 of 20 in control logic, gate-level simulation 24 of 24, and faults 6 of 6, the change's own caught by ``test=mispredict_only``. The patched bench first had 14 runs, and sign-off's design check refused it (``bench/runs: 14 runs (at most 12)``), so the three random seeds became one run.

The project's own checks on the changed layout passed: spare check with 8 used spares, scan shift through the nine chains of the same lengths (1,644, 1,644, 1,644, 1,645, 1,645, 1,644, 1,644, 1,642 and 79), four-state outputs of the 12 runs, the power window of both grades, clock insertion within the windows of release 2.0 at both grades, floorplan and scan targets, the pin plan, SLVT share 0.11%, and the exception and stage reports.

Release run
-----------

r34 ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"`` on a clean clone of commit b9177cf with an empty ``build/`` and an empty HOME (``signoff_r34.txt``). It built release 2.1 from its sources, found its final DEF equal to run r31's, made the change, and gave SIGNOFF PASS at ``bpu_1000-eco`` and ``bpu-eco`` with 30 checks passed each, the frozen check, goals, record (17 of 17) and six faults among them, lock N/A since the clone has no lock folder beside it. Every own check passed at both grades, the comparison of every endpoint with release 2.1 among them, and ``make signoff`` ended with exit 0 after 68 min 28 s. The final DEF of release 2.2 has the SHA-256 ``e8432739e523cd65b48ca87e6ec53200ea748ba44bba352a6c61b528436609d5``, as in r32. An earlier attempt on commit 6811bb1 built the change and stopped at sign-off, because the shell read the grade and the configuration suffix as one variable name and found no configuration (``signoff/.toml``). The grade is now braced.

``make views`` (2 min 29 s) and ``make check-views`` (5 min 27 s) then passed at both grades in the same checkout. The LEF has the outline, the 185 pins and the obstructions of release 2.1, only the order of the two supply pins in the file differs. The Liberty models have the pins and arcs of release 2.1, with values moved by at most 0.76 ps at the slow corner and 0.33 ps at the fast one (the largest on the clock-to-output of ``cfg_rdata``), and are at most 0.15 ps optimistic on any arc against the routed block. The standalone constraints agree with the source constraints within 0.00 ps in every mode and corner.

A CI trial on a clean clone of commit 6811bb1 with an empty HOME and 4 threads passed 27 steps and failed none in 21 min 32 s, the changed testbench at both grades and the spare check's used-spare cases among them. The same trial on commit f22d175, the last of the release's documents, passed 27 of 27 in 21 min 22 s.

Not run: ``make signoff-2.1`` (the base layers of release 2.1 keep their sign-off of runs r28 to r31, and only their extraction was run again, inside the comparison), the supply feed study and the drop during the reset walk.

