First synthesis and the number of small tables
==============================================

The first synthesis of the full RTL ran with 12 small tables (commit f9def76), flat, at the slow corner with LVT and RVT cells, with registers kept by name. It gave 36,291 cells, 11,496 registers and 903 clock gates. The cells of each module were counted from the same run with its modules kept apart for the count only.

============================================  ======  =====  ===========
Module                                        Cells   Flops  Clock gates
============================================  ======  =====  ===========
Small tables (12)                             12,096  4,752  768
History buffer, live registers, rotators      5,694   1,120  0
Branch records and tag states                 4,764   3,812  128
Top level, lookup hash and merged logic       3,129   8      0
Trainer with its hash unit                    3,110   277    3
Large tables (4), without the RAMs            2,572   560    4
Registers and event counters                  2,194   334    0
Recency stack and counters                    1,101   148    0
Update queue controller                       893     226    0
Sum, transfer function, threshold             417     70     0
Register port (``cfg_clk`` side)              167     77     0
Lookup input registers                        145     108    0
============================================  ======  =====  ===========

Each small table took about 1,010 cells, close to the floor of about 1,016 that the plan's review estimated (R8), and well above the plan's first budget. The small tables were about a third of the cells, so the specification's statement that they set most of the area holds for the cell count only in part (R10). Eight tables gave 32,050 cells and sixteen 41,050 in the same setting. Sixteen is the largest value allowed and comes nearest the specification's 50,000 cells, so ``SMALL_TABLES`` was set to 16 (commit ba956ba). At 16 the synthesized netlist has 40,853 cells, and after scan, the clock tree and hold repair the final netlist of run r14 has 51,881 (fill, decap and taps aside).

The layout estimate of synthesis named the resolve pins as the start of its latest path at 12 tables: ``res_tag`` through the acceptance select and the repair decision into the enable of the REPAIRS counter, which has 32 loads. The event strobes are now registered before the counters (commit ba956ba), and the interface counts each event one cycle later.
