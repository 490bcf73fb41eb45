Braniewo BPU rebank note
========================

The released Braniewo BPU is release 4.0.1, the layout of release 4.0 (commit f217350, final DEF SHA-256 04b2a552...) signed off at three speed grades, 1.1 GHz, 1 GHz and 800 MHz, with its figures from runs r47 and r48. Its four large weight tables are banked as this note gives, and the map and the access rules have not changed since release 1.0. The results at the end of the note are those of release 1.0 (the bench of commit 985dd5b on the RTL of commit c279f55). The same bank and workload runs pass in the sign-off of every later release, at the three grades of release 4.0 in run r48.

Each of the four large weight tables holds 4096 signed 8-bit weights, arranged as 256 rows of 16 weights. The table was planned as one 256x128 single-port macro, one row per word. That shape is withdrawn, and each table now stands on two ``fakeram_256x64`` macros, bank 0 and bank 1, which together keep the capacity, the single port per table and the lookup latency. The 256x128 macro is removed from the flow's macro list when the technology is set up, so any stray instance fails the build (``make test-stray-macro`` shows the refusal on a netlist that contains one). Synthesis also starts with the macro list check, which elaborates the RTL and refuses every memory instance whose shape is not in the flow's macro list, naming the instance (``make test-macro-list`` shows it on the large tables put back on ``fakeram_256x128``).

Map
---

A lookup or a training update addresses a weight by its 12-bit index. The upper 8 bits are the row and the lower 4 bits the column. The row is the word address in both banks. Column bit 3 selects the bank, and column bits 2:0 select the byte lane in the 64-bit word, at bits ``8*lane + 7`` down to ``8*lane``. Half of each original row therefore lands in each bank, at the same word.

.. list-table:: Original row *r* (0 to 255) and byte lane to bank, word and lane
   :header-rows: 1

   * - Original lane (column)
     - Original bits of the 128-bit row
     - Bank
     - Word
     - Lane
     - Bits of the 64-bit word
   * - 0
     - 7:0
     - 0
     - *r*
     - 0
     - 7:0
   * - 1
     - 15:8
     - 0
     - *r*
     - 1
     - 15:8
   * - 2
     - 23:16
     - 0
     - *r*
     - 2
     - 23:16
   * - 3
     - 31:24
     - 0
     - *r*
     - 3
     - 31:24
   * - 4
     - 39:32
     - 0
     - *r*
     - 4
     - 39:32
   * - 5
     - 47:40
     - 0
     - *r*
     - 5
     - 47:40
   * - 6
     - 55:48
     - 0
     - *r*
     - 6
     - 55:48
   * - 7
     - 63:56
     - 0
     - *r*
     - 7
     - 63:56
   * - 8
     - 71:64
     - 1
     - *r*
     - 0
     - 7:0
   * - 9
     - 79:72
     - 1
     - *r*
     - 1
     - 15:8
   * - 10
     - 87:80
     - 1
     - *r*
     - 2
     - 23:16
   * - 11
     - 95:88
     - 1
     - *r*
     - 3
     - 31:24
   * - 12
     - 103:96
     - 1
     - *r*
     - 4
     - 39:32
   * - 13
     - 111:104
     - 1
     - *r*
     - 5
     - 47:40
   * - 14
     - 119:112
     - 1
     - *r*
     - 6
     - 55:48
   * - 15
     - 127:120
     - 1
     - *r*
     - 7
     - 63:56

In terms of the flat index *i*, weight *i* of a table is held in bank ``i[3]``, word ``i[11:4]``, bits ``8*i[2:0] + 7`` down to ``8*i[2:0]``. The 128-bit row of the original macro is ``{bank 1 word, bank 0 word}``.

Instances
---------

Each bank is a ``bpu_ram_256x64`` wrapper inside the table's ``bpu_large_table``, and the macro inside the wrapper is named ``u_sram``.

.. list-table::
   :header-rows: 1

   * - Table
     - Bank 0
     - Bank 1
     - Macro row
   * - 0
     - ``u_large_0/u_bank_0/u_sram``
     - ``u_large_0/u_bank_1/u_sram``
     - North
   * - 1
     - ``u_large_1/u_bank_0/u_sram``
     - ``u_large_1/u_bank_1/u_sram``
     - North
   * - 2
     - ``u_large_2/u_bank_0/u_sram``
     - ``u_large_2/u_bank_1/u_sram``
     - South
   * - 3
     - ``u_large_3/u_bank_0/u_sram``
     - ``u_large_3/u_bank_1/u_sram``
     - South

The two banks of a table stand side by side with their pin edges facing a shared channel, bank 0 mirrored (MY) on the west and bank 1 unrotated (R0) on the east. The channel holds the table's address, select and training logic.

Access rules
------------

.. list-table::
   :header-rows: 1

   * - Access
     - When
     - Bank 0
     - Bank 1
   * - Lookup read
     - Address in cycle 1, data in cycle 2
     - Enabled only when column bit 3 is 0
     - Enabled only when column bit 3 is 1
   * - Training read
     - A free cycle, which has no valid lookup in cycle 1
     - Read at the entry's row
     - Read at the entry's row
   * - Training write
     - A later free cycle
     - Written with the low half of the updated row
     - Written with the high half of the updated row
   * - Reset walk
     - Every cycle of the ``clk`` reset
     - Zero written at the walk's row
     - Zero written at the walk's row

A lookup enables only the addressed bank, which halves the read power of the large tables. Column bits 2:0 select the lane in both banks' words, and a registered copy of column bit 3 then selects the bank, one 2-to-1 multiplexer after the column select in cycle 2. An idle bank holds its output, which the bank select ignores.

A training update reads the whole 128-bit row from both banks in one free cycle, moves the addressed weight one step toward the outcome in the next cycle, and writes the whole row back to both banks in a later free cycle. The banks are always accessed together for training, because the macro has no write mask and because a rule that depended on the bank would let column bit 3 decide when a weight changes. The idle bank during a lookup is never used for training, for the same reason. No lookup is in its cycle 2 in the cycle after a training read, since the read took a free cycle, so the trainer has the macro outputs to itself.

Equivalence with the flat model
-------------------------------

The reference model holds each large table as 4096 flat weights, addressed by the 12-bit index, and knows nothing of banks. It predicts the hardware exactly because nothing observable depends on the bank:

* A lookup returns the weight at its index, whichever bank holds it.
* Every rule that decides when a training read or write happens is stated for the whole table. A free cycle depends only on whether a valid lookup is in cycle 1, not on its column.
* Both banks are read and written together, so the pair of words always holds one complete row.
* The reset walk writes both banks at the same row in every cycle.

The project's behavioural model of ``fakeram_256x64`` stands in for the kit's model, which ORs each write into the old word. With the kit's model a training write could only set bits, and the comparison would fail on the first weight that moves down.

The testbench checks every prediction against the model in every cycle: ``prd_valid``, ``prd_taken``, ``prd_conf`` and ``prd_tag``, with no tolerance. Two runs address the rebanking in particular. The bank run presents two streams from the same start that differ only in the column bit 3 of lookups inserted while training is under way, which is the failing case of R2 in the Braniewo BPU design review, and compares both with the model. The workload run presents the sustained workload with resolves, repairs and training, and compares every prediction. A single mismatch fails the run.

.. list-table:: Results (bench of commit 985dd5b on the RTL of commit c279f55, two-state simulator, seed 1)
   :header-rows: 1

   * - Run
     - Cycles
     - Predictions compared
     - Large-table writes
     - Mismatches
   * - Bank
     - 5,924
     - 1,878
     - 65 per table in each of the two streams
     - 0
   * - Workload
     - 6,524
     - 3,927
     - 254 per table
     - 0

A copy of the model whose large-table training also went through under a lookup in the other bank, the fault that R2 describes, was built in place of the design and failed the bank run at cycle 343 on ``prd_conf``. The same runs pass on the final netlist in the sign-off command's gate-level check.
