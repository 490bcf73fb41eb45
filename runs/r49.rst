Runs r49 and r50: mode capture on the layout of release 4.0
===========================================================

Release 4.0.1 adds mode ``capture`` to the sign-off of each level: both clocks at 10 ns, ``test_mode`` held at 1 and ``scan_en`` free, with an input delay of 0 to 2.5 ns against ``clk`` and against ``cfg_clk``. The layout is that of release 4.0 (final DEF SHA-256 04b2a552...), with the sign-off extraction of run r47.

Run r49
-------

``signoff run --only slack,electrical,sdc,constrained,exceptions,crossings,clocks,corners,parasitics`` at each level on commit 9318c88, each in its own folder, then ``make report-scan-enable``, ``make report-exceptions`` at each grade and ``make views`` with ``make check-views`` (commits 15c857e to 5af0542). Every check passed at the three levels, and mode ``capture`` gives the same figures at each, since both clocks run at 10 ns in it.

======================  ======================  ===================  ======================
Worst slack, ps         func                    shift                capture
======================  ======================  ===================  ======================
Setup SS, ``bpu_1100``  +27.9                   +5,524.2             +3,542.9
Setup SS, ``bpu_1000``  +69.4                   +5,524.2             +3,542.9
Setup SS, ``bpu``       +183.4                  +5,524.2             +3,542.9
Setup TT / FF           by grade                +5,672.3 / +5,757.1  +4,016.0 / +4,273.6
Hold SS / TT / FF       +35.1 / +24.2 / +9.0    the same             +22.1 / +15.5 / +9.0
======================  ======================  ===================  ======================

The worst setup of mode ``capture`` runs from ``scan_en`` through the gate of ``scan_out[8]``, with 2.5 ns at each end. Its worst hold at FF is the functional path from ``res_tag[3]`` to the read address of ``u_snapshot.u_rf_0``, that of mode ``func``. The ``scan_en`` paths alone, from sign-off's path reports:

::

  hold/capture/SS: 0.022065 ns, scan_en to small_table[3].u_small.row[37].value[1]$_SDFF_PP0_/SE
  hold/capture/TT: 0.015471 ns, scan_en to small_table[3].u_small.row[37].value[1]$_SDFF_PP0_/SE
  hold at FF:      0.0099 ns,   scan_en to small_table[3].u_small.row[28].value[5]$_SDFF_PP0_/SE
  setup/capture/SS: 5.4558 ns,  scan_en to u_record.entry[23].u_lookup_gate.u_icg/SE

``make report-scan-enable`` sorts the ``scan_en`` endpoints by kind in a timer session of its own on the same extraction:

::

  kind                     endpoints  setup (ps)   hold (ps)  worst hold endpoint
  SS scan flop select          13236      5572.6        23.4  small_table[3].u_small.row[37].value[1]$_SDFF_PP0_/SE
  SS clock gate test enable     1444      5457.3       134.9  small_table[3].u_small.row[60].u_gate.u_icg/SE
  SS scan output                   9      3544.4       631.3  scan_out[5]
  FF scan flop select          13236      6553.6         9.4  small_table[3].u_small.row[28].value[5]$_SDFF_PP0_/SE
  FF clock gate test enable     1444      6504.8        62.4  small_table[3].u_small.row[60].u_gate.u_icg/SE
  FF scan output                   9      4273.1       330.3  scan_out[5]

Its session reads the worst select pin 0.5 ps lower at FF than sign-off. The net leaves its input buffer into a tree of BUFx8 and BUFx3 buffers that the flow's repair placed. The worst select pin hangs on the first of them, 49 ps after the port at FF, where the input delay starts from the mean ``clk`` arrival (175.7 ps), so its hold margin is the gap between that mean plus 49 ps and its own flip-flop's clock; the deepest pins lie about 317 ps after the port. No pin of the design is over its slew or capacitance limit in mode ``capture`` (worst slew 200.5 ps at SS against 320 ps). So no metal-only change was needed, and no requirement on the test program's ``scan_en`` timing.

The capture-only crossing entries of scheme ``other`` take 10,298 crossings from ``rst_n`` and 35 from ``cfg_rst_n``, and no crossing is unlisted in mode ``capture``. The exception report counts, in mode ``capture``, 25,055 distinct excepted endpoints of 43,329 timed endpoints, and finds no exception on a path launched and captured by the same clock. The crossing bounds of mode ``capture`` cover 14,953 and 113 endpoints against 344 and 33 in mode ``shift``, because ``scan_en``'s delay against ``cfg_clk`` reaches every ``clk`` select pin and its delay against ``clk`` every ``cfg_clk`` select pin. Those pins keep their check against their own clock.

The first ``make check-views`` with the capture files failed on six rows per grade: the crossing bounds ignore clock latency, so under the source constraints the timer leaves the reference register's arrival out of the output delay of ``scan_out``, while the standalone files held it, and the standalone files were optimistic by 88.78 ps at slow and 48.53 ps at fast on those paths (design review K1). After the fix every capture row agrees to 0.00 ps at the three grades, the largest difference of any mode is +0.01 ps, and the models stay within 0.53 ps of the block. ``make test-check-views`` refuses the two new cases, ``scan_en_one_clock`` and ``crossing_bound``, and ``make test-report-exceptions`` refuses a false path inside ``clk`` in mode ``func`` and in mode ``capture``.

Excerpts: ``capture_r49.txt`` (sign-off items and the scan enable report), ``exceptions_r49.txt`` and ``views_r49.txt``.

Not checked: a capture timing model with ``scan_en`` arcs was not made, and the integration notes say that ``scan_en`` is held to its budget in the capture constraints only. The title lines of the standalone shift and capture files give the grade's frequency though ``clk`` runs at 10 ns there, and section labels of the source constraints are copied into their reason comments. The endpoint comparison and the view check pick different ``clk`` reference registers at SS on the same layout. Neither was changed.

Run r50
-------

``signoff run --record`` at each level: ``--only slack,constrained,exceptions,sdc`` on commit 9318c88, and ``--only bench,power`` on commit 54beb4e, whose bench drives ``scan_in`` with random values. The figures that moved:

==========================  ==========  ==========
Figure, each level          r47         r50
==========================  ==========  ==========
timed_endpoints             57,291      100,620
exceptions                  20          29
excepted_endpoints          22,182      72,980
power_mw ``bpu_1100``       72.228      72.257
power_mw ``bpu_1000``       65.778      65.805
power_mw ``bpu``            52.888      52.909
==========================  ==========  ==========

The sign-off command sums endpoints and exceptions over the modes, so the third mode adds its 43,329 timed endpoints and nine exceptions (eight exception lines and the case analysis on ``test_mode``). The power moves by 0.04% with the toggling of ``scan_in`` in the workload's window. Setup and hold, the bench figures, the longest bound and the areas did not move.
