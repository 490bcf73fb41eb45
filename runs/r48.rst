Runs r46 to r48: the release runs of release 4.0
================================================

Run r46 was ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"`` on a clean clone of commit 10a94b6 with an empty ``build/`` and ``HOME``. It rebuilt the final layout of the trials byte for byte (final DEF SHA-256 04b2a55207f5c917...), and level ``bpu_1100`` passed every check but one::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpu_1100: run once with --record, and commit it
    SIGNOFF FAIL bpu_1100 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels

The new layout also moves the recorded figures of ``bpu_1000`` and ``bpu`` by more than the record's 2% (setup at 1 GHz from +31.9 to +69.4 ps), so run r46 was stopped during level ``bpu_1000``. Run r47 recorded the figures at the three levels in the project's checkout, on the same layout, with ``signoff run --record --only bench,size,placement,routing,power,slack,constrained,exceptions``, the checks that give them, and commit f217350 holds them in ``signoff.csv``.

Run r48 repeated ``make signoff`` with the release bars on a clean clone of f217350. Level ``bpu_1000`` gave SIGNOFF PASS. At level ``bpu_1100`` nine of the eighteen faults could not be run, because the machine's disk filled while other work of the session ran beside the release run::

    fail lookup_enables_bank_0: no item of bench:run/test=bank went from pass to fail (error run: make exited with 2: ...)
    fail control_gate_open: no item of bench:run/test=regport went from pass to fail (error run: make exited with 2: Vbench__main.cpp:39:1: fatal error: error writing to /tmp/cc3ivolj.s: No space left on device; ...)
    SIGNOFF FAIL bpu_1100 (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels

The same faults had all been caught in r46 at this level (18 of 18). Once space was freed, level ``bpu_1100`` was run again with the release bars in the same clean clone, as ``signoff run signoff/bpu_1100.toml --release -v -j 6`` into a folder of its own, while ``make signoff`` went on with the other levels and the project's checks (run r48, level ``bpu_1100`` again).

The second run gave::

    PASS  faults       18 of 18 items passed, 377 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bpu_1100: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

and ``make signoff`` gave::

    SIGNOFF PASS bpu_1000: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS bpu: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

It ended with exit 2 after 112 min 50 s, from the first run of level ``bpu_1100`` alone, and its final DEF was 04b2a55207f5c917..., the layout of r45 to r47. Every one of the project's own checks passed: SLVT share 0.53%, the floorplan and scan targets, the 183 pins of the pin plan, the scan shift through every chain, the spare cells, the four-state outputs, the power window at three grades, the 40 register-port runs with the settle model at four periods, the clock gap report, and at each grade the clock insertion at SS, TT and FF, the exception coverage and the stage report with its floors. Excerpts are in ``signoff_r48.txt``.

===========================  ===================  ===================  ===================
Figure (r48)                 ``bpu_1100``         ``bpu_1000``         ``bpu``
===========================  ===================  ===================  ===================
Verdict                      SIGNOFF PASS         SIGNOFF PASS         SIGNOFF PASS
Coverage, lines / branches   100% / 98.3%         100% / 98.3%         100% / 98.3%
Mutants, all / control       30 of 30, 20 of 20   30 of 30, 20 of 20   30 of 30, 20 of 20
Faults                       18 of 18             18 of 18             18 of 18
Static drop, VDD / VSS       2.09% / 1.71%        1.91% / 1.56%        1.53% / 1.25%
Clock insertion              pass                 pass                 pass
Stage report                 pass (floor +20)     pass (3.0 floors)    pass (no floor)
===========================  ===================  ===================  ===================

After the release run, ``make views`` and ``make check-views`` in the project's checkout, on the same layout with the extraction of run r47, passed at the three grades: the LEF equals that of release 3.0 byte for byte, and the timing models lie at most 0.53 ps on the optimistic side of the routed block. The feed and reset-walk studies at 1.1 GHz used the power and extraction of level ``bpu_1100`` of r46.

Not run in r48: the power breakdowns (``make report-power``), which came from the folders of r46 and r47 on the same layout, and the early sign-off, which CI runs.
