Runs r0 to r9: the flow on 12 small tables
==========================================

These runs brought the flow up on the RTL with 12 small tables, before the flow was committed. Their
layouts were overwritten, and the figures below come from the notes kept at the time.

Resolve paths (r0, r0b, r1)
---------------------------

The first placement of the full RTL missed setup by 195 ps (TNS -202 ns). Every failing endpoint started
at ``res_tag``, whose 680 ps input delay leaves about 510 ps:

==============  ================================================  ===========  ========
Start           End                                               Logic        Slack
==============  ================================================  ===========  ========
res_tag[0]      u_regs.counter[3].count[*], repair event counter  about 17     -195 ps
res_tag[0]      u_large_0..3.entries[*], update queue             about 16     -182 ps
res_tag[4]      u_record.restore_fields[*]                        about 12     -172 ps
res_tag[0]      row clock gates of the small tables (ENA)         about 18     -171 ps
==============  ================================================  ===========  ========

Setup repair after legalization took the miss to -119 ps (r0b), and SLVT cells allowed in layout only to
-44 ps (r1, 4.9% SLVT). After the tree the clock-gate enables got worse (-110 ps), because a gate's clock
pin is about 116 ps earlier than the flops'. The RTL was then changed, and from r2 these paths met
(placed WNS +25.7 ps).

Extraction (r3)
---------------

The first final report read -45 ps of hold. It had been timed without parasitics, because extraction ran
without ``-for_timing``. With it, hold was +13.6 ps.

Register-file supplies (r6 to r8)
---------------------------------

Moving the register files 3.24 um from the west edge, to bring their read address within 32 um of the
resolve pins, cut both off from VDD (PSM-0069 at the floorplan, r6). The memory grid had ended on M6 and
relied on a core M7 strap crossing each macro. In r8 the memory grid climbs to its own M7 at 4.32 um and
meets the core grid on M8, wherever the macro stands.

Result (r8, r9)
---------------

The layout of r8 and r9 reached GDS with a final WNS of +43.1 ps and hold of +10.9 ps, no overflow and no
router marker, 14,547 um2 with the macros (58% of the 224.64 by 112.32 um core). The flow's own drop
estimate with the planned memory power was 2.31% on VDD and 2.30% on VSS. Run r9 added the hand-off views,
the drop analysis and the floorplan check to the same layout. No sign-off run was made on it.
