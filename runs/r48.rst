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

RESULTS_PLACEHOLDER
