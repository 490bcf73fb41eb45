Run r51: release run of version 4.0.1
=====================================

A clean clone of commit 7c51832, with an empty ``build/`` and an empty HOME, ran ``make signoff THREADS=8 SIGNOFF_FLAGS="--release -v -j 8"`` alone on the machine, with 87 GB of disk free before it started. It rebuilt the layout from the sources, whose final DEF has the SHA-256 of release 4.0 (04b2a552...), and exited 0 after 117 min 53 s. Then ``make -j 4 views``, ``make -j 4 check-views``, ``make test-check-views``, ``make test-report-scan-enable`` and ``make test-report-exceptions`` ran in the same clone (28 min 8 s, exit 0).

Verdicts
--------

=============  ======================================================================
Level          Verdict
=============  ======================================================================
``bpu_1100``   SIGNOFF PASS, 29 checks passed (record 17 of 17, faults 18 of 18)
``bpu_1000``   SIGNOFF PASS, 29 checks passed
``bpu``        SIGNOFF PASS, 29 checks passed
=============  ======================================================================

Lock, frozen, antenna, rebuilt and levels had nothing to judge (no lock folder beside the clean clone, nothing frozen, no antenna rules in the kit, no rebuilt views or hardened blocks listed). Coverage is 100% of lines and 98.3% of branches, mutants 30 of 30 and 20 of 20 in control logic.

Every one of the project's own checks passed: SLVT share 0.53%, floorplan and scan targets, 183 pins of the pin plan, the scan shift through all nine chains, spare cells, four-state outputs of the twelve runs, the power window of the three grades, the 40 register-port runs with the settle model, the clock gap report, the ``scan_en`` report of mode capture, and at each grade clock insertion at SS, TT and FF, exception coverage over the three modes and the stage report with its floors.

Slack
-----

=============================  ======================  ===================  ======================
Worst slack, ps                func                    shift                capture
=============================  ======================  ===================  ======================
Setup SS, ``bpu_1100``         +27.9                   +5,524.2             +3,542.9
Setup SS, ``bpu_1000``         +69.4                   +5,524.2             +3,542.9
Setup SS, ``bpu``              +183.4                  +5,524.2             +3,542.9
Setup TT / FF, ``bpu_1100``    +123.1 / +172.2         +5,672.3 / +5,757.1  +4,016.0 / +4,273.6
Hold SS / TT / FF, each level  +35.1 / +24.2 / +9.0    the same             +22.1 / +15.5 / +9.0
=============================  ======================  ===================  ======================

Mode capture is the same as in run r49: the ``scan_en`` paths alone hold +9.9 ps at FF, and the ``scan_en`` report gives +9.4 ps at the worst select pin, +62.4 ps at the clock gate test enables and +330.3 ps at the scan outputs at FF. No mask changed.

Power and drop
--------------

Block power with the bench of 4.0.1 is 72.257, 65.805 and 52.909 mW at 1.1 GHz, 1 GHz and 800 MHz, as recorded in run r50. The static drop is 2.09% on ``VDD`` and 1.71% on ``VSS`` at 1.1 GHz, 1.91% and 1.56% at 1 GHz, and 1.53% and 1.25% at 800 MHz.

Views
-----

``make check-views`` passes at the three grades: the timing models of mode ``func`` are at most 0.53 ps optimistic on any arc (setup of ``res_tag[4]`` at slow), the standalone constraints of modes ``func``, ``shift`` and ``capture`` lie within 0.01 ps of the sources at every grade and corner, and every capture row, ``scan_en`` against each clock among them, agrees to 0.00 ps. The LEF and both Liberty models are byte for byte those of the views of release 4.0. ``make test-check-views`` refuses its eight cases, ``make test-report-scan-enable`` refuses the functional constraints, and ``make test-report-exceptions`` refuses a false path inside ``clk`` in modes ``func`` and ``capture``.

The verdict lines and the project's checks are in ``signoff_r51.txt``.
