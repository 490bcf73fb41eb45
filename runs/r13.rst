Runs r12 and r13: a clock buffer for each memory
================================================

Run r10 failed the clock check at TT (175 ps of clock slew against 60, and a port register 84 ps from the
mean arrival). The slowest pins were registers that shared a tree leaf with a memory's clock pin. The flow
takes the memories off the tree before it is built, since the tree builder would otherwise clock them well
ahead of the registers, and used to hang each clock pin on the nearest register leaf. A slew probe at TT
with the flow's extracted parasitics showed the same leaves on the r11 layout::

    clock pins 13169, over 60 ps: 37
    u_recency.stack[82]$_DFFE_PP_/CLK        156.5 clknet_leaf_112_clk
    u_recency.stack[9]$_DFFE_PP_/CLK         151.4 clknet_leaf_104_clk
    u_snapshot.u_rf_1.u_rf/rclk              128.2 clknet_leaf_112_clk
    u_sum.partial[39]$_DFF_P_/CLK             98.4 clknet_leaf_271_clk

Fix
---

In run r12 each memory got a buffer of its own, of the leaf driver's size and fed from the net that drives
that leaf, so that it sees the registers' latency without loading their leaf. The registers fell to 26 ps,
but three memory pins stayed over the limit, since the buffer stood beside the leaf driver and a long wire
led to the large clock pin (77.0 ps at ``u_snapshot.u_rf_1.u_rf/rclk``).

In run r13 the buffer is a BUFx12 and stands at the memory's pin edge.

==========================  ==========  ==========  ==========
TT clock slew probe         r11         r12         r13
==========================  ==========  ==========  ==========
Pins over 60 ps             37          3           0
Worst register pin (ps)     156.5       26.0        25.9
Worst memory pin (ps)       128.2       77.0        40.3
Final WNS / hold (ps)       +52.8/+13.1 +64.0/+7.9  +45.1/+7.6
==========================  ==========  ==========  ==========

Sign-off on r13
---------------

The groups that had failed, with slack and electrical, were run again (``--only
gatesim,structure,crossings,power,ir,clocks,slack,electrical``)::

    PASS  structure    7 of 7 items passed, 28 s
    PASS  crossings    8 of 8 items passed, 92 s
    PASS  electrical   13 of 13 items passed, 277 s
    PASS  slack        36 of 36 items passed, 279 s
    FAIL  gatesim      22 of 24 items passed, 330 s
            fail synth/test=history: ... BENCH FAIL at 4536000, cycle 3628: TRAINED grew by 27, only the mispredicted branch may train
            fail final/test=history: (the same)
    PASS  power        4 of 4 items passed, 533 s
    PASS  clocks       16 of 16 items passed, 665 s
    FAIL  ir           0 of 2 items passed, 667 s
            fail drop/VDD: 3.0316 % (at most 3), 21.2 mV at u_snapshot.u_rf_1.u_rf (9.58, 61.44)
            fail drop/VSS: 5.9834 % (at most 3), 41.9 mV at u_snapshot.u_rf_0.u_rf (9.58, 31.2)

The clock check, the scan output and the configuration fixes of run r10 all hold. The ``history`` run fails
alike on the synthesized and the final netlist, so that failure lies in the RTL of commit c279f55 and not in
the layout. The drop is taken up in run r14. Power was 54.9 mW on the workload.
