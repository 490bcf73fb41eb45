Run r11: scan chains cut at a synchronizer
==========================================

Commit c279f55 changed the update queue, and the flow rebuilt the block from synthesis. The floorplan and
scan check on the final layout then failed::

    chain 3: 247 flops on clk
    MISS chain 3 forks or stops after 247 flops
    MISS chain 3 ends on synchronizer stage u_clk_reset_sync.stage_1$_DFF_P_
    MISS chain 4 forks or stops after 516 flops
    MISS chain 8 forks or stops after 79 flops
    MISS 10652 of 13159 scan flops are on a chain
    floorplan check: 5 misses

Timing was met (final WNS +52.8 ps, hold +13.1 ps), and the stitch itself had reported 1,635 or 1,636 flops
on each clk chain.

Diagnosis
---------

The stitch puts each synchronizer's second stage right after its first, so that no chain ends on a first
stage. It did so chain by chain, and removed the second stage only from the chain that held the first. In
this placement ``u_clk_reset_sync.stage_1`` fell into the strip of chain 3 and ``stage_2`` into that of
chain 4, so ``stage_2`` stood on both chains. Its scan input kept only the later connection, and its output
fed the scan inputs of two flops, which cut chain 4 and forked chain 3.

The miss on chain 8 had another cause. The last flop of that chain also drives ``cfg_rdata``, and the check
counted that functional output as a second end of the chain.

Fix
---

The stitch now takes every second stage out of the strips before they are cut, and puts it back right after
its first stage, wherever that is. The check counts only ``scan_out`` ports as chain ends. In run r12 every
chain was whole: eight clk chains of 1,633 to 1,637 flops and one cfg_clk chain of 79, 13,159 flops in all.
