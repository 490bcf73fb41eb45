Run r10: 16 small tables to GDS and the first whole sign-off
============================================================

The RTL of commit ba956ba, with 16 small tables, was taken from synthesis to GDS by the flow of commit
1de28ee, unchanged but for the comments of the reset constraints. Synthesis gave 40,744 cells (13,159
registers). The core is 233.28 by 116.64 um, sized at 52.1% by the synthesized cells with scan flops and
the macros.

Flow figures
------------

======================  ==========  ==========  ==================================
Stage                   WNS (ps)    Hold (ps)   Notes
======================  ==========  ==========  ==================================
Placement               +82.5       -32.9       hold not yet repaired, 1.7% SLVT
Clock tree              +12.9       +15.0       7,534 hold buffers, skew 32.4 ps
Detailed route          +35.3       +12.9       0 router markers, 347,525 um of wire
Final, extracted        +35.0       +12.9       TNS 0, 15,632 um2, 57% utilization
======================  ==========  ==========  ==================================

The sign-off command then ran in full on the routed block (16 minutes). Setup and hold met in both modes at
every corner (setup +52.8 ps at SS in func, hold +12.5 ps at FF), and DRC, LVS, routing and equivalence
passed. The verdict was a failure::

    FAIL  structure    5 of 6 items passed, 46 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": lkp_pc[0], lkp_pc[1]
    FAIL  crossings    8 of 9 items passed, 126 s
            fail other/rst_n: cfg_rst_n: matches no crossing that an earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    ERROR power        0 of 1 items passed, 531 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL at 10000, cycle 8:
            scan_out[7:0] differs between design and model
    ERROR ir           0 of 1 items passed, 531 s   (the same workload failure)
    ERROR mutants      0 of 1 items passed, 559 s
            error run: with no mutant on, run test=workload of bpu_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL at 3256000, cycle 2605: cfg_rdata differs between design and model
    FAIL  gatesim      12 of 24 items passed, 582 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: ... scan_out[7:0] differs (all 12 runs)
    FAIL  clocks       13 of 16 items passed, 838 s
            fail port_skew/func/SS/clk: 0.084169 ns (at most 0.0625), u_large_3.weight[2]$_DFF_P_/CLK at 0.4119, mean 0.3278
            fail slew/func/TT: 175.09 ps (at most 60), u_large_2.weight[5]$_DFF_P_/CLK; 52 of 13159 pins over
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for bpu: run once with --record, and commit it
    SIGNOFF FAIL bpu (not signed off): 21 passed; failed: mutants, gatesim, structure, crossings, power, ir, clocks, record

Diagnosis
---------

Each failure was read in its log.

* The specification's PC hash starts at bit 2, so the two low bits of ``lkp_pc`` are unread by design.
* The crossing entry of scheme ``other`` for mode ``shift`` matched nothing, because the crossing search
  skips a mode that only shifts the chains.
* The RTL ties ``scan_out`` low and the reference model gives 0, which the testbench compares in every
  cycle. The flow wired the last flop of each chain straight to ``scan_out``, so the final netlist drove it
  in functional mode. This stopped every gate-level run, and with the workload the power and drop analysis.
* The tree builder leaves the memories off the tree, and the flow hung each memory's clock pin on its
  nearest register leaf. The memory's large clock pin then slowed the edge of every register on that leaf
  (175 ps at TT against 60) and moved one port register 84 ps from the mean arrival.
* The mutant run fails on the RTL alone and is outside the layout. The record check needs a first recorded
  run.

Fixes
-----

The two low PC bits are listed under ``[[allow]]`` with the specification's reason, and the shift-only
crossing entry is removed. The scan stitch ends each chain on an AND with ``scan_en``, so that ``scan_out``
is 0 in functional mode as the RTL states. The memories' clock pins get buffers of their own (run r12 and
r13). The results are in runs r13 and r14.
