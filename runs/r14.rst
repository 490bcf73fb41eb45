Run r14: wider supply straps on M8 and M9
=========================================

Sign-off on run r13 found a static drop of 3.03% on VDD and 5.98% on VSS against the limit of 3%, worst at
the register files. The flow's own analysis had read about 2% on the same layout. Sign-off takes the
kit's sheet resistance for every layer, 0.401 ohm a square on M8 and M9, where the flow's analysis uses the
extraction rules' far lower figures for those two layers. The grid then had 1.6 um straps of each net every
21.6 um on M8 and M9, so most of the drop lay in these two layers.

The drop analysis of sign-off was repeated by hand on the r13 layout with some layers made nearly ideal:

==============================  ==========
VSS drop, r13 layout            Drop
==============================  ==========
As built                        5.98%
M1 and M2 ideal                 5.78%
M6 and M7 ideal                 2.66%
M8 and M9 ideal                 1.29%
M8 and M9 at a fifth            2.32%
==============================  ==========

The feed points in the configuration were also those of the 12-table outline, 1.1 and 3.2 um below a
quarter and three quarters of the present straps' height.

Fix
---

M8 and M9 carry only the supplies, so their straps were widened to 2.0 um, the widest that the technology
allows. M8 has a pair every 6.48 um and M9 every 10.8 um. A 4.0 um strap was refused by the grid generator
(PDN-0107, maximum width 2.0 um). The feed points keep their spacing of 21.6 um across the block, now on
every other M9 strap of a net, and are written from the layout by ``make power-sources``.

=====================  ==============  ==============
                       r13             r14
=====================  ==============  ==============
M8 straps              1.6 um / 21.6   2.0 um / 6.48
M9 straps              1.6 um / 21.6   2.0 um / 10.8
VDD drop               3.03%           1.50%
VSS drop               5.98%           1.23%
Final WNS / hold (ps)  +45.1 / +7.6    +40.6 / +7.8
Router markers         0               0
=====================  ==============  ==============

The r14 drops were first read from the sign-off command's drop script, run by hand on the r14 layout with
the workload power of r13. The whole sign-off of r14 then gave the same figures::

    PASS  ir           2 of 2 items passed, 787 s
            drop/VDD: 1.4961 % (at most 3), 10.5 mV at u_snapshot.u_rf_1.u_rf (9.58, 61.44)
            drop/VSS: 1.2319 % (at most 3), 8.62 mV at u_snapshot.u_rf_1.u_rf (9.58, 61.44)

Sign-off of r14
---------------

``make signoff SIGNOFF_FLAGS=--record`` ran the whole command on r14 (14 minutes), which wrote the first
``signoff.csv``, and then the project's SLVT and floorplan checks on the same layout. Every check passed or
had nothing to judge (``SIGNOFF PASS``, 28 passed), and both own checks passed. The verdict lines are in
``signoff_r14.txt``.

=========  ======  ==============  ==============  ==============
Mode       Corner  Setup (ps)      Hold (ps)       Notes
=========  ======  ==============  ==============  ==============
func       SS      +47.7           +30.1           worst setup res_tag[0] to u_record.restore_fields[0]
func       TT      +198.0          +18.9
func       FF      +268.0          +9.9            worst hold scan_in[8] to u_cfg_reset_sync.stage_1/SI
shift      SS      +5,592.3        +30.1
shift      TT      +5,711.5        +18.9
shift      FF      +5,779.7        +9.9
=========  ======  ==============  ==============  ==============

No setup or hold path fails, so TNS is 0 in every mode and corner. Clock slew is at most 24.9 ps at TT, port
registers lie within 17.6 ps of the mean arrival, and power on the workload is 54.9 mW, of which 44.8 mW is
the memories' planned power. The SLVT share of the final netlist is 1.42% (738 of 51,881 cells, fill, decap
and tap cells left out). Timing through the memories rests on their typical-only views, and power and drop
on their planned power, so those figures are estimates.
