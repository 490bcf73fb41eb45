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
