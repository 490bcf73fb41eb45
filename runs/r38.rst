Run r38: release 3.0.1
======================

Release 3.0.1 keeps the netlist and layout of release 3.0 and changes the verification. Run r38 is the release run: a clean clone of commit bb58ba8 with an empty ``build/`` and ``HOME`` ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"``. The flow rebuilt the block from the sources, and the final DEF came out with the SHA-256 of release 3.0 (``e1d4c69d8e47abf5a1294b83b075294591a7ec4fbdec866c37b2e450875eb67b``), with the synthesized netlist byte for byte that of r36.

Surviving mutants
-----------------

Sign-off's mutants check of run r37 caught 29 of 30 mutants of its whole draw and 18 of 20 in control logic. The three survivors, read in the netlist that sign-off mutates, were these.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What it changes
     - Why the bench of 3.0 missed it
     - What now catches it
   * - 17 (all), ``rtl/bpu.v:179``
     - The walk's row counter takes 2 instead of 0 while the domain is out of reset, so every reset walk starts at row 2
     - A reset of 260 cycles still writes every row, so only the RAM address pins show it, and no check looked there
     - The RAM pin check, which holds the walk's row to the reference model (``test=workload`` at 1 GHz and ``test=history`` at 800 MHz in r38; fault ``walk_start_row`` in ``test=reset``)
   * - 107 (control), ``rtl/bpu_recency.v:40``
     - A hit at recency position 9 moves the entries below it down as a miss would, so the hash stands at position 10 as well and entry 15 is lost
     - No run hit position 9 and then used an entry below it with weights that differed by position
     - The recency sequence at the end of ``test=loop`` (``prd_conf`` differs; fault ``recency_match_9``)
   * - 109 (control), ``rtl/bpu_large_table.v:34``
     - Bank 0 of large table 1 is enabled on every lookup
     - The extra read is never selected, so only the RAM's enable pin shows it
     - The RAM pin check (``test=workload`` at 1 GHz and ``test=history`` at 800 MHz in r38; fault ``lookup_enables_bank_0`` in ``test=bank``)

The same draw in r38 gave 30 of 30 and 20 of 20 at both grades, with no mutant proved equivalent. No equivalence proof was needed.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (release 3.0)
     - r38 (release 3.0.1)
   * - Verdict at 1 GHz and 800 MHz
     - SIGNOFF PASS, 29 checks each
     - SIGNOFF PASS, 29 checks each
   * - Mutants, whole draw and control
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 100%, 97.5%
     - 100%, 98.3% (116 of 118)
   * - Faults
     - 13 of 13
     - 18 of 18
   * - Twelve runs in sign-off's bench, 1 GHz and 800 MHz
     - 9.3 s and 10.5 s
     - 14.6 s and 14.5 s, of the 40 s allowed
   * - Setup at SS, hold at FF, 1 GHz
     - +31.9 ps, +13.9 ps
     - +31.9 ps, +13.9 ps
   * - Setup at SS, 800 MHz
     - +145.9 ps
     - +145.9 ps
   * - Power at 1 GHz and 800 MHz
     - 65.57 mW, 52.72 mW
     - 65.57 mW, 52.72 mW
   * - Static drop at 1 GHz and 800 MHz
     - 1.90%, 1.53%
     - 1.90%, 1.53%
   * - Final DEF SHA-256
     - e1d4c69d...
     - e1d4c69d...

Every fault of release 3.0 is still caught by its named run. Five of them are now caught first by the RAM pin check rather than by an output, since a wrong index or enable reaches the RAM pins before it reaches ``prd_conf``.

Project checks
--------------

The run took 86 min 51 s and exited with 2, from the project's clock insertion check alone: the register skew at SS is 54.1 ps against 52.7 ps at both grades, as in release 3.0, and the item stays in the pending list. Every other check of the project passed: SLVT share 0.00%, floorplan and scan targets, the 183 pins of the pin plan, scan shift through all nine chains, the spare cells, four-state outputs after reset in all twelve runs, the power window at both grades, exception coverage, and the stage report with every one of the 22 rows at or above its floor at 1 GHz.

Two checks are new in ``make signoff``. ``make bench-sync-settle`` passed all 30 runs (five runs, two seeds, three periods) in 44.5 s, with 5 to 248 extra cycles of the request synchronizer a run and up to 2 of the acknowledge synchronizer in ``test=reset``, the reference model counting the same number in every run. ``make report-clock-gap`` on the sign-off folder of this run gave the figures of ``clock_gap_r36.txt`` again: a median gap at one register clock pin of 22.6 ps at SS, 14.4 ps at TT and 10.5 ps at FF. The verdict lines are in ``signoff_r38.txt``.

The CI steps ran on a clean clone of bb58ba8 with ``CI=true``, an empty ``HOME`` and 4 threads beside the release run: 26 passed, 0 failed in 23 min 38 s, of which the lock, design, bench, coverage and mutants step of the 1 GHz grade took 5 min 12 s (8 min 46 s in release 3.0, since every mutant is now caught and most fall in the first run). A second trial on a clean clone of commit 7a9a123, which adds only documents, ran alone on the machine: 26 passed, 0 failed in 21 min 48 s.

What was not run
----------------

``make views`` and ``make check-views`` were not run, since no view file changed. The equivalence proof of a mutant was not needed. The settle model's runs do not run in CI, to keep CI near 20 minutes; ``make signoff`` runs them.
