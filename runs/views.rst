Hand-off views against the routed block
=======================================

``make views`` writes the views of the routed block in four sessions, one for each mode and corner. Each
session reads the routed database, extracts it, reads the mode's constraints and writes a standalone SDC for
that mode and corner. The slow and fast sessions of mode ``func`` then write the Liberty model of their corner
from that SDC without its ``set_driving_cell`` lines. The slow session of ``func`` also writes the LEF, the
netlist and the SPEF.

Standalone SDC
--------------

The source constraints give every port budget against the clock arrival at one register near the mean of the
tree (``at_mean_arrival``, from the SDC procedures of the sign-off command). The standalone files replace that reference by a number: an
input delay becomes the budget plus the register's clock arrival, an output delay the budget minus it, with
the late arrival for ``-max`` and the early one for ``-min``, derated. The arrival of the reference register is
about 302 ps early and 357 ps late at the slow corner, and 165 ps and 195 ps at the fast corner. One file for
both corners would therefore move the budgets of one of them by about 150 ps, so there is one file per mode
and corner.

The routed block was timed in OpenSTA with the sign-off netlist and extraction, once with the source
constraints and the sign-off command's SDC procedures and once with the standalone file alone. Worst slack per port group, in
ps (source / standalone):

=========  ============================================================  ===============================================================
Mode       Setup                                                         Hold
=========  ============================================================  ===============================================================
func SS    lkp 398.7 / 399.0, res 48.0 / 48.3, prd 216.6 / 216.3         lkp 67.2 / 66.3, res 55.7 / 54.9, prd 104.0 / 104.8
func FF    lkp 561.9 / 562.7, res 268.0 / 268.7, prd 432.6 / 431.9       lkp 22.5 / 21.6, res 23.4 / 22.4, prd 50.7 / 51.7
=========  ============================================================  ===============================================================

Every port of mode ``func`` agrees within 1.0 ps, and every port of mode ``shift`` at the fast corner within
2.0 ps. At the slow corner of mode ``shift`` the scan ports differ by up to 6.7 ps, because ``at_mean_arrival`` picks
another reference register in a plain timer (``u_record.outcome_last[10]``) than in the layout session
(``row_buffer[1]``), and the difference is that of their clock arrivals.

Liberty models
--------------

The models were compared with the routed block, both timed in OpenSTA under the model's own conditions (no
input drivers, 5 fF loads, the 5% derate). Setup and clock to output in ps from an ideal edge at ``clk``:

=====================  ======  =======  =====================  ======  =====================
Arc                    Corner  Model    Block, sign-off RC     Diff    Block, layout RC
=====================  ======  =======  =====================  ======  =====================
setup lkp_pc[3]        SS      -87.2    -89.2                  +1.9    -87.3
setup lkp_type[1]      SS      -19.4    -27.4                  +8.0    -19.3
setup res_tag[2]       SS      127.5    122.6                  +4.9    127.4
setup res_mispredict   SS      97.8     93.6                   +4.2    94.8
clk to prd_taken       SS      604.9    599.4                  +5.5    604.3
clk to prd_conf[9]     SS      579.1    571.2                  +7.9    578.6
setup lkp_type[1]      FF      -29.5    -33.1                  +3.6    -29.4
setup res_mispredict   FF      37.1     34.3                   +2.8    35.4
clk to prd_conf[9]     FF      295.9    293.2                  +2.7    295.5
=====================  ======  =======  =====================  ======  =====================

Against the layout's own extraction, from which the models and the SPEF view are written, the models agree
within 0.6 ps, with one arc (``res_mispredict`` setup) off by 3.0 ps at SS and 1.7 ps at FF that was not traced.
Against the sign-off extraction they are up to 8.0 ps pessimistic for setup and clock to output, and up to
7.3 ps optimistic for hold at SS and 3.6 ps at FF. The layout's extraction gives the routed block 56.80 pF of
wire capacitance and the sign-off extraction 50.74 pF, with the same rules, and that difference accounts for
the gap. A chip that times the block by these models should keep 4 ps of hold margin at its ports at the fast
corner. The clock to output arcs carry no derate of their own, so the chip applies its own to the block's cell.

These comparisons were run on the r14 layout from scripts that are not part of the repository, and the final
layout of the release is identical to r14 (same DEF and netlist).

Extraction of the views
-----------------------

The views of release 1.0 were written from the place-and-route tool's own extraction, run in each views
session. Sign-off extracts the final DEF with OpenROAD's extractor, the platform's rules file, model 0 of that
file, its default coupling threshold of 0.1 fF, and the platform's via resistance set on the cut layers. The
router's extraction reads the same rules file, yet on the release layout (r15) it gives 56.80 pF of wire
capacitance against 50.74 pF from sign-off, 12% more. The summed resistance differs by 2% (17.63 against
17.99 Mohm).

Each setting of sign-off was applied to the router's extraction, and each leaves its total unchanged. The
router's extraction takes the rules (without them it gives 53.90 pF) and already holds the same via
resistance, and the rules file has a single model. The power grid adds 3.33 pF to both extractions alike.
None of the other options tried brings the two totals closer than 6%:

==================================================================  ===========  ===========  ==========
Extraction of the release layout (r15)                              Ground, pF   Coupling pF  Total, pF
==================================================================  ===========  ===========  ==========
Router, as the views of 1.0 ran it (couplings grounded)             56.80        0            56.80
Router, couplings kept, model 0, sign-off's via resistance          46.71        10.09        56.80
Router, coupling threshold 0.1 fF, or resistance from the LEF       46.71        10.09        56.80
Router, without filler, decap and tap cells                         46.50        10.13        56.63
Router, context depth of two layers                                 45.21        10.20        55.41
Router, an older version of its engine                              43.91        10.48        54.39
Router, without the power grid                                      42.84        10.63        53.47
Sign-off                                                            28.25        22.49        50.74
Sign-off, coupling threshold 0.001 fF                               27.42        24.14        51.57
Sign-off, context depth of eight layers                             28.78        22.68        51.46
Sign-off, without via resistance (total R 8.51 Mohm)                28.25        22.49        50.74
Sign-off, without the power grid                                    23.27        24.13        47.40
==================================================================  ===========  ===========  ==========

Both SPEF files list no pin capacitance, and both timers ground the couplings at their full value, so the
difference lies in how the router's engine turns the same rules into capacitance. It is spread over every
net. Over the 23,455 nets above 0.5 fF the ratio of the router's figure to sign-off's has a median of 1.119
(10th percentile 1.068, 90th 1.227), and no net differs by more than 1.9 fF. A least-squares fit of each
net's capacitance to its routed length on each layer, its via count and a constant places the difference:

=========  =================  ===========  ===========  ================
Term       Length or count    Router       Sign-off     Difference, pF
=========  =================  ===========  ===========  ================
M2         57,737 um          181.5 aF/um  152.0 aF/um  +1.71
M3         113,046 um         136.0 aF/um  124.3 aF/um  +1.32
M4         73,112 um          157.8 aF/um  148.7 aF/um  +0.67
M5         43,047 um          150.6 aF/um  139.4 aF/um  +0.48
M6         31,808 um          135.8 aF/um  136.5 aF/um  -0.02
M7         12,797 um          138.6 aF/um  144.1 aF/um  -0.07
Vias       583,647            11.1 aF      8.2 aF       +1.73
Each net   52,798             6.5 aF       1.8 aF       +0.25
Total                                                   +6.06
=========  =================  ===========  ===========  ================

The excess sits on the lower layers and around vias, so short nets carry most of it: nets under 2 um read
21% high, nets over 100 um 2%. Nets on the memories' pins read 7% high and the others 12%, so the macros are
not the cause. The clock tree (2,818 nets driven by clock buffers or the clock ports) reads 4.21 pF against
3.75 pF, 12.4% high. Which shapes the router counts near cell pins and vias was not traced further.

The views session now writes a short script into ``views_work`` and runs OpenROAD on it: it reads the final
DEF with the technology, cell and memory LEFs, sets on each cut layer the via resistance that the routed
database holds from the platform's RC settings, chooses model 0 and extracts with the platform's rules. The
session reads that SPEF in place of its own extraction, and the SPEF view is a copy of it. On the release
layout the written SPEF equals the sign-off run's ``SS.spef`` past its header, with the same 771,255
couplings. The netlist and LEF views are unchanged.

The four sessions of ``make views`` were run on a copy of the release layout (r15) and compared as above,
with the routed block timed in OpenSTA with sign-off's SPEF, the flow's libraries and the model's own
constraints. Arcs in ps from an ideal edge at ``clk``, the difference positive where the model is
pessimistic:

=====================  ======  =========  ========  ======  ========  ======
Arc                    Corner  Block      Model     Diff    Model     Diff
                               sign-off   1.0                now
=====================  ======  =========  ========  ======  ========  ======
setup lkp_pc[3]        SS      -89.2      -87.2     +1.9    -89.0     +0.1
setup lkp_type[1]      SS      -27.4      -19.4     +8.0    -27.5     -0.1
setup res_tag[2]       SS      122.6      127.6     +5.0    122.8     +0.2
setup res_tag[5]       SS      79.9       89.4      +9.5    83.2      +3.3
setup res_mispredict   SS      93.6       97.8      +4.2    96.6      +3.0
hold lkp_type[1]       SS      147.1      139.7     -7.3    147.1     +0.0
hold lkp_pc[3]         SS      190.2      187.9     -2.3    190.0     -0.2
hold cfg_req           SS      -21.2      -15.7     +5.6    -14.9     +6.3
clk to prd_taken       SS      599.4      604.9     +5.5    600.0     +0.6
clk to prd_conf[9]     SS      571.2      579.1     +7.9    571.5     +0.4
clk to prd_tag[2]      SS      675.1      685.7     +10.6   675.2     +0.1
min clk to prd_tag[2]  SS      568.6      576.8     -8.2    568.3     +0.3
setup lkp_type[1]      FF      -33.1      -29.5     +3.6    -33.2     -0.1
setup res_mispredict   FF      34.3       37.1      +2.8    36.1      +1.7
hold lkp_type[1]       FF      94.3       90.7      -3.6    94.3      -0.1
hold cfg_req           FF      -6.0       -3.5      +2.5    -3.1      +2.9
clk to prd_conf[9]     FF      293.2      295.9     +2.7    293.5     +0.4
min clk to prd_tag[2]  FF      294.9      297.4     -2.6    294.7     +0.1
=====================  ======  =========  ========  ======  ========  ======

Over all 106 inputs and 51 outputs of mode ``func``:

=========================  ======  ===============  ===============
Arcs                       Corner  Model 1.0        Model now
=========================  ======  ===============  ===============
Setup                      SS      -0.1 to +9.5     -0.1 to +3.3
Hold                       SS      -7.3 to +5.6     -0.2 to +6.3
Clock to output, late      SS      -1.7 to +10.6    +0.1 to +0.7
Clock to output, early     SS      -8.2 to +2.4     0.0 to +0.7
Setup                      FF      +0.1 to +5.0     -0.1 to +2.1
Hold                       FF      -3.6 to +2.5     -0.1 to +2.9
Clock to output, late      FF      -1.8 to +3.3     +0.1 to +0.4
Clock to output, early     FF      -2.6 to +1.9     0.0 to +0.2
=========================  ======  ===============  ===============

The models are now at most 0.2 ps optimistic on any arc. The larger pessimism that remains (``res_tag[5]``
and ``res_mispredict`` setup, ``cfg_req`` hold) stood against the layout's own extraction in 1.0 as well, so
it comes from the model and not from the parasitics. It was not traced.

The standalone SDC files now count their port delays from the register that the layout session picks on the
new extraction, ``small_table[13].u_small.row[5].value[2]`` at SS (early 301.5 ps, late 359.6 ps), where
sign-off's timer picks ``u_record.entry[57].lookup_value[9]`` (303.5 ps and 357.5 ps). Both lie within
0.1 ps of the mean, but their early and late arrivals differ by 2 ps. Timed as in the first table of this
record, the lookup, resolve and prediction ports of mode ``func`` now differ from the source constraints by
2.0 to 2.1 ps at SS (0.8 ps for 1.0) and by 0.2 ps at FF (1.0 ps for 1.0), stricter on the inputs and looser
on the outputs. The register port and scan ports agree within 0.1 ps, and mode ``shift`` shows the same
differences as mode ``func``.

Not checked: the typical corner, the mode ``shift`` models (none are written), the pin capacitances and
limits in the Liberty, and a sign-off run on the new views. The block was timed with the flow's libraries,
not with sign-off's run-time copies of the sequential libraries. The four sessions were run by a shell
loop that repeats the ``views`` target, and the comparison scripts are not part of the repository. The
flow's own reports at the final stage still come from the router's extraction.

Release 1.1
~~~~~~~~~~~

The views of release 1.1 were written by the committed views script from a copy of run r16's ECO layout,
whose final DEF and netlist are identical to those of the release run r17. The four sessions ran one mode and
one corner each, by the same shell loop as above, with 4 threads. The SPEF view equals the r16 sign-off run's
``SS.spef`` past its date line, with 52,816 nets (18 more than 1.0), 771,788 couplings and 50.80 pF of wire
capacitance (50.74 pF on 1.0). The sign-off run's ``SS.spef``, ``TT.spef`` and ``FF.spef`` are one file, as
on 1.0, so the block was timed with ``SS.spef`` at the slow corner and ``FF.spef`` at the fast corner. The
netlist view equals the final netlist, and the LEF view equals that of 1.0.

The models were compared with the routed block of r16 as above, the block timed with the flow's libraries,
the final netlist without filler, decap and tap cells, sign-off's SPEF and each model's own constraints. Over
all 106 inputs and 51 outputs of mode ``func``, in ps, positive where the model is pessimistic:

=========================  ======  ===============  ===============
Arcs                       Corner  Model 1.0, r15   Model 1.1, r16
=========================  ======  ===============  ===============
Setup                      SS      -0.1 to +3.3     -0.1 to +3.3
Hold                       SS      -0.2 to +6.3     -0.2 to +6.3
Clock to output, late      SS      +0.1 to +0.7     +0.1 to +0.7
Clock to output, early     SS      0.0 to +0.7      0.0 to +0.7
Setup                      FF      -0.1 to +2.1     -0.1 to +2.1
Hold                       FF      -0.1 to +2.9     -0.1 to +2.9
Clock to output, late      FF      +0.1 to +0.4     +0.1 to +0.4
Clock to output, early     FF      0.0 to +0.2      0.0 to +0.2
=========================  ======  ===============  ===============

The extremes sit on the same arcs as on 1.0 (``res_tag[5]`` setup, ``cfg_req`` hold). Against r15, no arc of
the block or of the model moves by more than 0.4 ps, and the largest moves are on the register port
(``cfg_rdata[10]`` clock to output, ``cfg_req`` setup), where the ECO added its logic. The lookup, resolve and
prediction arcs move by at most 0.1 ps. ``lkp_pc[1:0]`` have no timed path on either release and are not
among the 106 inputs.

On r16 the views session takes ``small_table[14].u_small.row[20].value[4]`` as reference register at SS
(early 301.5 ps, late 359.6 ps) and ``small_table[4].u_small.row[54].value[4]`` at FF (165.9 ps and
195.7 ps). A plain timer reading the source constraints picks ``small_table[2].u_small.weight[5]`` at SS
(302.1 ps and 359.0 ps) and ``small_table[1].u_small.row[42].value[1]`` at FF (166.2 ps and 195.4 ps). Timed
as in the first table of this record, with the r16 sign-off run's netlist, libraries and SPEF, the
standalone files differ from the source constraints as follows (worst slack, ps):

=======  ====================================  ===============  ===============
Corner   Ports                                 r15              r16
=======  ====================================  ===============  ===============
SS       lookup and resolve inputs             -2.0 to -2.1     -0.6 to -0.7
SS       prediction outputs                    +2.0 to +2.1     +0.6 to +0.7
FF       lookup, resolve, prediction           0.2              0.3
SS, FF   register port, scan ports             within 0.1       within 0.1
=======  ====================================  ===============  ===============

At FF the standalone files are again stricter on the inputs and looser on the outputs. Mode ``shift`` shows
the same differences as mode ``func``. The effective constraints of the r16 sign-off
run name yet other registers (``u_record.entry[9].lookup_value[18]`` at SS, ``u_regs.counter[8].count[10]``
at FF). In the plain timer their arrivals lie within 0.8 ps of those in the standalone files, and their
arrivals in the sign-off session itself were not read.

Not checked on 1.1, as on 1.0: the typical corner, the mode ``shift`` models (none are written), the pin
capacitances and limits in the Liberty, and a sign-off run on the views. The model comparison used the flow's
libraries, not sign-off's run-time copies of the sequential libraries. The GDS view was copied and not compared. The 127 and 129 drivers without
parasitics in the block timing (the layout's and sign-off's SPEF) are the same count as on r15 and were not
traced. The scripts of the comparison are not part of the repository.

Release 1.2
~~~~~~~~~~~

The views of release 1.2 were written by ``make views`` with 4 threads on a copy of the final layout of run
r18, and compared with the routed block by ``make -j 4 check-views`` on that copy, with the r18 sign-off run's
SPEF. The SPEF view equals the sign-off run's ``SS.spef`` past its header, with 53,631 nets and 54.04 pF of wire
capacitance (52,816 nets and 50.80 pF on 1.1), and the netlist view equals the final netlist. The pin placer
had moved the pins, so the LEF view places 163 pin rectangles differently from that of 1.1. The layout was
then rebuilt with the pin plan of release 1.0 and signed off as run r19. Its views, written by ``make views``
in the build folder, were compared in the same way on a copy, with the r19 sign-off run's SPEF. There the SPEF
view equals the sign-off run's ``SS.spef`` past its header (54,120 nets, 52.79 pF), the netlist view equals the
final netlist and the LEF view equals that of 1.1.

``make check-views`` times every port arc of mode ``func`` at SS and FF from an ideal edge at the port's clock,
with port delays of zero and the model's own constraints, once on the routed block (final netlist, the flow's
libraries, sign-off's SPEF of the corner) and once on the model in a wrapper that takes its ports from the
Liberty. The difference of an arc is the block's slack minus the model's, positive where the model is
pessimistic. The check fails where a model is more than 1 ps optimistic on an arc, where a port or an arc is
found on one side only, where an arc has no path on either side without a listed reason, and where a session's
file is missing or does not parse. The listed arcs are those of ``lkp_pc[1:0]``, which no hash reads, of
``scan_en`` and ``test_mode``, which case analysis holds, of the scan outputs, which ``scan_en`` gates, and hold
at the two resets. ``make test-check-views`` shows the check failing on a copy of the slow model whose hold arc
at ``lkp_valid`` reads 0 ps (optimistic by 220.50 ps on r18), on the same arc left out, on a figure that does
not parse and on a missing session. Arcs of r18 in ps:

=======================  ======  ========  ========  ========
Arc                      Corner  Block     Model     Diff
=======================  ======  ========  ========  ========
setup lkp_pc[3]          SS      -80.6     -80.5     +0.0
setup lkp_type[1]        SS      -69.5     -69.4     +0.1
setup res_tag[5]         SS      63.8      63.8      +0.1
setup res_mispredict     SS      50.1      50.4      +0.3
hold lkp_type[1]         SS      172.8     172.7     -0.1
hold res_tag[5]          SS      185.7     185.6     -0.2
hold cfg_req             SS      -42.3     -36.5     +5.8
clk to prd_taken         SS      588.0     588.7     +0.7
clk to prd_tag[2]        SS      593.7     594.5     +0.8
min clk to prd_tag[2]    SS      508.2     508.0     +0.2
maximum delay rst_n      SS      159.3     -136.3    -295.6
maximum delay cfg_rst_n  SS      53.3      -7.2      -60.5
setup lkp_type[1]        FF      -52.2     -52.2     +0.0
setup res_mispredict     FF      7.5       7.6       +0.1
hold cfg_req             FF      -15.8     -13.1     +2.7
clk to prd_conf[9]       FF      298.3     298.7     +0.3
min clk to prd_tag[2]    FF      261.9     261.8     +0.1
maximum delay rst_n      FF      80.3      -81.2     -161.5
maximum delay cfg_rst_n  FF      28.1      -6.1      -34.3
=======================  ======  ========  ========  ========

Over every port of mode ``func`` (on 1.2, the 106 inputs of 1.1, the nine scan inputs, the two resets and the
51 outputs), in ps, positive where the model is pessimistic:

=========================  ======  ===============  ===============  ===============
Arcs                       Corner  Model 1.1, r16   Model 1.2, r18   Model 1.2, r19
=========================  ======  ===============  ===============  ===============
Setup                      SS      -0.1 to +3.3     -0.1 to +0.4     0.0 to +0.3
Hold                       SS      -0.2 to +6.3     -0.2 to +5.8     -0.2 to +6.3
Clock to output, late      SS      +0.1 to +0.7     +0.1 to +0.8     +0.1 to +0.7
Clock to output, early     SS      0.0 to +0.7      0.0 to +0.5      0.0 to +0.6
Maximum delay, resets      SS      -289.5 to -60.6  -295.6 to -60.5  -306.5 to -61.1
Setup                      FF      -0.1 to +2.1     -0.1 to +0.1     -0.1 to +0.3
Hold                       FF      -0.1 to +2.9     -0.1 to +2.7     -0.2 to +2.9
Clock to output, late      FF      +0.1 to +0.4     +0.1 to +0.4     +0.1 to +0.3
Clock to output, early     FF      0.0 to +0.2      0.0 to +0.3      0.0 to +0.2
Maximum delay, resets      FF      not compared     -161.5 to -34.3  -165.0 to -34.6
=========================  ======  ===============  ===============  ===============

The 1.1 column is that of the record above, but for the resets, which ``make check-views`` gave on the views of
1.1 at SS alone. There it also gave the other ranges of 1.1 within 0.05 ps. The worst data arc is hold at
``res_tag[5]`` on r18 (0.17 ps optimistic at SS) and hold at ``scan_in[6]`` on r19 (0.23 ps at SS), and the
largest pessimism is again hold at ``cfg_req`` (5.84 ps on r18, 6.32 ps on r19).

With the models as first written, the check failed on both layouts of 1.2, as it did on 1.1, at the two
resets. The constraints bound ``rst_n`` and ``cfg_rst_n`` with a maximum delay that ignores clock latency, but
the model wrote each bound as a setup arc to its clock that still took off the early clock arrival at the
synchronizer's first register. On r18 at SS the block's bound leaves ``rst_n`` 1090.7 ps at the port (1250 ps
less 124.8 ps of path and 34.5 ps of setup), where the model left 1386.3 ps, and the early clock arrival at
``u_clk_reset_sync.stage_1`` is 295.7 ps. A chip that timed the resets by those models was therefore up to
306.5 ps optimistic at SS and 165.0 ps at FF.

A setup arc against the clock is the wrong model for an asynchronous input that the block synchronizes itself.
The views script now takes every timing group of ``rst_n`` and ``cfg_rst_n`` out of each Liberty model once it
is written, and the pins keep their capacitances and transition limits. The session fails where either pin is
not found exactly once, has no timing group, or has one that is not a setup arc to its own clock (``clk`` for
``rst_n``, ``cfg_clk`` for ``cfg_rst_n``). The chip bounds each reset by a maximum delay to the pin, and the
integration notes give the block's own path from the pin. The standalone SDC files keep the block's bound of
1250 ps.

``make check-views`` now treats the two resets as asynchronous inputs. For setup, the model must hold no arc at
either reset, or the check fails with "the model times the asynchronous reset", and the block must have a
maximum delay from the pin to a register, whose bound, path, setup and slack the check reports. Hold at the
resets stays among the untimed arcs. A timer that reads a model without the arc still applies the bound, but
the path then ends at the model's own input pin, where there is no check. The arcs file calls such an end
``unchecked``, and the check counts it as no arc at a reset and as a fault on any other port.
``make test-check-views`` has a sixth case, a copy of the new slow model with a setup arc at ``rst_n`` put back by
``reset_arc.sed``, and it fails with ``FAIL slow: the model times the asynchronous reset rst_n`` and no other
fault. The check was also run once, with the constraint modes left out, on the models written before the
change, and failed with the same fault at both resets and both corners.

The views were then written again by ``make views`` with 4 threads on the r19 layout in the build folder. Make
was given ``-o build/bpu/6_final.gds``, because the layout's stamps record the 8 threads that built it and any
other count reruns the flow from the floorplan. The stamps were left unchanged, and the final DEF and netlist
still have run r19's SHA-256. Against the views written before the change, each Liberty model differs by the
two timing groups alone (48 lines), and the LEF, netlist, SDC files and SPEF (past its date) are the same.
``make -j 4 check-views`` on these views, with the r19 sign-off run's SPEF, passes (``views check: pass``). Its
ranges over the data arcs and its standalone differences are those of the r19 columns below and above, the
worst data arc again being hold at ``scan_in[6]`` (0.23 ps optimistic at SS). At the resets, in ps on r19, the
block's path runs from an ideal edge at the pin, without a driver, to the synchronizer's first register, and
the model before the change held a setup arc of the value given, optimistic by the amount beside it:

=============  ======  ======  ======  =========  ============  ==========  =========
Reset          Corner  Path    Setup   Slack      Model before  Optimism    Model now
=============  ======  ======  ======  =========  ============  ==========  =========
``rst_n``      SS      40.25   41.60   +1168.15   -224.69       306.54      no arc
``cfg_rst_n``  SS      13.35   33.96   +1202.68   -13.80        61.12       no arc
``rst_n``      FF      26.36   22.25   +1201.39   -116.41       165.02      no arc
``cfg_rst_n``  FF      8.57    17.25   +1224.18   -8.76         34.58       no arc
=============  ======  ======  ======  =========  ============  ==========  =========

Each slack is against the bound of 1250 ps, which the check reads back as 1250.00 ps (1249.99 ps for
``cfg_rst_n`` at SS). The path of ``rst_n`` on r19 is shorter than the 124.8 ps of r18 at SS, whose pins the pin
placer had moved. That difference was not traced.

The standalone files were compared with the source constraints as before, on the final netlist with sign-off's
SPEF and with the flow's libraries in the copies that the reports read (the kit's clock gate without its
condition on the falling arc), where 1.1 used sign-off's netlist and run-time libraries. The reference
registers, with their early and late clock arrivals in ps, are:

======  ======  ==================================================  ==============================================
Layout  Corner  Views session                                       Timer reading the source constraints
======  ======  ==================================================  ==============================================
r18     SS      ``u_history.path_bits[508]``, 306.2, 358.9          ``small_table[8].u_small.row[5].value[4]``,
                                                                    304.2, 361.1
r18     FF      ``u_history.path_bits[750]``, 166.8, 192.7          ``u_large_3.row_buffer[83]``, 165.8, 193.8
r19     SS      ``u_record.entry[30].lookup_value[49]``, 314.6,     ``u_update_queue.entries[87]``, 318.9, 368.9
                373.5
r19     FF      ``u_regs.threshold[6]``, 172.7, 199.5               ``u_history.history[53]``, 173.0, 199.1
======  ======  ==================================================  ==============================================

Worst slack, standalone minus source, in ps:

=======  ==========================  ===============  ===============  ===============
Corner   Ports                       r16              r18              r19
=======  ==========================  ===============  ===============  ===============
SS       lookup and resolve inputs   -0.6 to -0.7     +1.9 to +2.2     -4.3 to -4.6
SS       prediction outputs          +0.6 to +0.7     -1.9 to -2.2     +4.3 to +4.6
FF       lookup and resolve inputs   -0.3             +1.0 to +1.2     -0.4
FF       prediction outputs          +0.3             -1.0 to -1.2     +0.4
SS, FF   register port               within 0.1       within 0.1       within 0.1
=======  ==========================  ===============  ===============  ===============

The sign of the difference follows the two picks. On r18 the standalone files are up to 2.2 ps looser than the
source constraints on the lookup and resolve inputs and as much stricter on the prediction outputs, and on r19
they are up to 4.6 ps stricter on the inputs and as much looser on the outputs. The scan groups, which hold
ports of both clocks, follow the lookup and prediction ports or stay within 0.1 ps, and the scan outputs have
no path in mode ``func``. Mode ``shift`` shows the same differences as mode ``func``. The check reports these
differences and sets no bound on them.

Not checked on 1.2: the typical corner, the mode ``shift`` models (none are written), the pin capacitances and
limits in the Liberty, a sign-off run on the views and the GDS view, which is a copy. The drivers without
parasitics in the block timing (133 on r18, 125 on r19) are ``lkp_pc[1:0]`` and cell outputs that drive
nothing, so they lie on no timed port arc. A chip that times the block by the models alone leaves the resets
untimed unless it sets its own maximum delay, and nothing here checks that it does. The reset paths above
take no input slew, so a slow driver on the chip adds to them. The ``unchecked`` kind rests on the timer
giving no target clock for a maximum delay that ends at a pin without a check, which was seen on the models
before and after the change and on no other case.

In the release run r21, on a clean checkout of the release commit, ``make views`` and ``make -j 4 check-views``
were run after ``make signoff`` in the same build folder. The check passed with the figures of the r19 columns
above, the resets as in the table before them, and a largest standalone difference of 4.62 ps at SS.

The timer that reads the source constraints in ``make check-views`` read no LEF, so the SDC procedures of
sign-off counted the memories' clock pins in the mean clock arrival and picked another reference register than
sign-off, as the stage report had done (run record r18). That timer now reads the LEFs, as the stage report's
does. On the r19 layout it then picks ``u_history.path_bits[321]`` at SS (318.6 ps early, 369.2 ps late) and
``small_table[1].u_small.row[14].value[2]`` at FF (171.1 ps, 201.3 ps), and the standalone files, whose views
session picks ``u_record.entry[30].lookup_value[49]`` and ``u_regs.threshold[6]``, differ from the source
constraints by up to 4.33 ps at SS and 1.76 ps at FF, stricter on the lookup and resolve inputs at SS and looser
at FF. The views session times the block in the place-and-route tool, whose arrivals near the mean differ from
OpenSTA's by enough to choose another register. The check passes, and the difference stays an open item.

Release 2.0
-----------

The views of release 2.0 are one GDS, LEF, netlist, SPEF and Liberty at SS and FF, and a standalone SDC for
each grade, mode and corner (``bpu_1000_func_slow.sdc`` to ``bpu_shift_fast.sdc``). The standalone files are
now written by the same timer as sign-off, from the final DEF with the sign-off extraction, so they take their
port budgets from sign-off's reference register. Each model is written in a session with its corner alone.

On the layout of release 1.2 the new files agree with their source constraints within 0.00 ps at SS and FF at
both grades, where the files of 1.2 were 4.33 ps off at SS and 1.76 ps at FF. The check now fails on a port
group whose worst slack a standalone file moves by more than 1 ps, and ``make test-check-views`` shows that
refusal on a file with 1.5 ps more setup uncertainty on ``clk``, beside the five refusals of the models.

On the final layout of run r25, ``make -j 4 views`` and ``make -j 4 check-views`` gave at both grades::

    worst arc: hold of lkp_tag[5] at slow, -0.22 ps (bound -1.00 ps)
    largest difference: scan_out max of shift at fast, +0.01 ps (bound 1.00 ps)
    views check: pass

The first run of the check on r25 failed at the 800 MHz grade, with the standalone files 114 to 150 ps from
their sources on the ``clk`` ports: its sessions for the source constraints took the 1.0 ns period of the
default grade from the report timer's own setting, which came later on the command line than the grade's.
They now run their timer with the grade's period alone. The models are the same at both grades, since their
arcs do not depend on the period, and are at most 0.22 ps optimistic on any arc (0.23 ps on release 1.2).

In the release run r26, on a clean checkout of the release commit, ``make -j 4 views`` (2 min 44 s) and
``make -j 4 check-views`` (5 min 37 s) ran after ``make signoff`` in the same build folder and passed at both
grades with the figures above.
