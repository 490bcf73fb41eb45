Braniewo BPU design specification
=================================

The Braniewo BPU is the conditional branch direction predictor of one server core. It is a multiperspective perceptron. Each lookup reads one signed weight from each of 4 + N feature tables, passes the small-table weights through a transfer function, sums all of them and predicts taken when the sum is not negative. Four large tables of 8-bit weights are held in SRAM, and N small tables of 6-bit weights are held in flip-flops. The block is implemented flat in ASAP7 as the level ``bpu`` at 800 MHz. The ports, registers, interface rules and resets are given in the Braniewo BPU interface, which this document does not repeat.

N is the parameter ``SMALL_TABLES`` of the top module, 12 by plan and allowed from 8 to 16. It is fixed at the first synthesis to come nearest 50,000 cells, and the value chosen is recorded in the run records and in the CONFIG register.

The plan estimated about 50,000 cells. The specification's ceiling is 100,000 cells, twice the estimate, because synthesis settings alone move the count by about half. At the first synthesis the block gave 40,853 cells with N = 16, the top of the accepted range, and the final netlist of run r15 (release 1.0, commit aaa6a11, the same as that of run r14) holds 51,881 cells once scan, the clock trees and timing repair are added (fill, decap and tap cells aside). Release 1.1 added 18 cells to it by its ECO, 51,899 in all (run r17). Release 1.2, the same RTL built again by the whole flow, gives 40,768 cells at synthesis and 53,198 in the final netlist (run r21). The estimate is corrected to these measured sizes. No cell was added to reach it, and no function was left out to stay under it.

Notation
--------

All indices count from 0. Ring arithmetic on tags is modulo 64 and on history-buffer slots modulo 256. ``x ^ y`` is a bitwise exclusive or, ``rotl(x, k)`` rotates a word of its own width left by *k* places, and ``{a, b}`` concatenates with ``a`` in the upper bits. A cycle is a ``clk`` cycle, and "at the end of cycle *c*" means at the rising edge that ends it.

Lookup pipeline
---------------

A lookup sampled at the end of cycle *c* is in its cycle 1 during *c* + 1 and gives its prediction at the pins during cycle *c* + 6.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Registered at its end
   * - 0
     - Pins sampled at the west edge
     - Lookup input registers
   * - 1
     - PC hash, recency stack match and move-to-front, loop and backward-branch counters, every table index from the live history registers, SRAM address and enable, tag-state update for the reuse
     - Live recency stack and counters, SRAM inputs (inside the macros), small-table indices, column and bank select, record fields of the lookup
   * - 2
     - SRAM read of one bank per large table, column select, bank select, small-table reads, snapshot write
     - 4 + N weights
   * - 3
     - Transfer function, first adder levels
     - Partial sums
   * - 4
     - Rest of the adder tree
     - Sum
   * - 5
     - Sign, magnitude, saturation to 10 bits, threshold compare
     - Prediction output registers at the east edge, history push, record fields of the prediction, predicted state of the tag

Hashes
------

The PC hash of a lookup is the 16-bit word

``pch = lkp_pc[17:2] ^ lkp_pc[33:18] ^ {2'b00, lkp_pc[47:34]}``.

The stack hash is ``sh = pch[7:0] ^ pch[15:8]``, and the path bits of a branch are ``pb = pch[2:0]``.

Large table *t* (0 to 3) uses the direction history of length ``L = 8, 16, 32, 64`` for *t* = 0 to 3. Its 12-bit index is

``index = rotl(pch[11:0], 3*t) ^ fold(ghist, L) ^ {lkp_type, 6'b000000, pch[15:12]}``

where ``fold(ghist, L)`` is the exclusive or of the 12-bit pieces ``ghist[12*j+11 : 12*j]`` of the newest *L* direction bits, the last piece padded with zeros above bit *L* - 1. The upper 8 bits of the index select the row, the lower 4 the column. Column bit 3 selects the bank and column bits 2:0 the byte lane within the 64-bit word.

Small table *k* (0 to N - 1) has a 6-bit feature value ``F[k]`` and the index

``index = F[k] ^ rotl(pch[5:0], k % 6) ^ (k >= 8 ? pch[11:6] : 6'b000000)``.

The features are added in this order as N grows. ``pos`` is the recency position of the lookup (0 to 15, or 16 for a miss), ``loop`` and ``bwd`` the updated loop and backward-branch counts, ``ghist[i]`` the *i*-th newest direction bit and ``path[i]`` the path bits of the *i*-th newest history entry.

.. list-table::
   :header-rows: 1

   * - Table
     - Feature ``F[k]``
   * - 0
     - ``{1'b0, pos}``
   * - 1
     - ``loop``
   * - 2
     - ``bwd``
   * - 3
     - ``ghist[5:0]``
   * - 4
     - ``{path[0], path[1]}``
   * - 5
     - ``ghist[11:6]``
   * - 6
     - ``{path[2], path[3]}``
   * - 7
     - ``ghist[17:12]``
   * - 8
     - ``{path[4], path[5]}``
   * - 9
     - ``ghist[23:18]``
   * - 10
     - ``ghist[29:24] ^ ghist[35:30] ^ ghist[41:36] ^ ghist[47:42]``
   * - 11
     - ``{path[6], path[7]}``
   * - 12
     - ``{pos[4:2], loop[2:0]}``
   * - 13
     - ``ghist[53:48] ^ ghist[59:54] ^ {2'b00, ghist[63:60]}``
   * - 14
     - ``{path[8], path[9]}``
   * - 15
     - ``{lkp_type, bwd[3:0]}``

A trained update recomputes every index with a second hash unit of the same logic, from the branch record and the recorded history window, so it reaches exactly the weights that the lookup read.

Sum, transfer function and threshold
------------------------------------

Large-table weights are signed 8-bit values from -128 to 127 and enter the sum as they are. Small-table weights are signed 6-bit values from -32 to 31 and enter through the transfer function

* ``f(w) = w`` for -16 <= w <= 15,
* ``f(w) = 2*w - 15`` for w >= 16, which gives 17 to 47,
* ``f(w) = 2*w + 16`` for w <= -17, which gives -18 to -48.

The sum ``S`` of the four large weights and the N transferred small weights lies within -1280 to 1260 and is held in 12 bits. The direction is ``S >= 0`` gated by CONTROL.PREDICT_DISABLE as it stands in cycle 5, and it is both ``prd_taken`` and the direction that the history push records. ``prd_conf`` is ``|S|`` saturated to 1023 whatever the bit. The prediction has low confidence when ``prd_conf`` is below THRESHOLD[9:0].

Tables and memories
-------------------

.. list-table::
   :header-rows: 1

   * - Table
     - Storage
     - Geometry
   * - Large tables 0 to 3
     - Two ``fakeram_256x64`` each, banks 0 and 1
     - 256 rows of 16 weights of 8 bits
   * - Small tables 0 to N - 1
     - Flip-flops, one clock gate for each entry
     - 64 weights of 6 bits
   * - Recency stack snapshots
     - Two ``fakeregfile_64x64`` used as one 64 x 128 array
     - One entry per tag, 16 stack entries of 8 bits
   * - Branch records
     - Flip-flops, clock gates for each entry
     - One entry per tag
   * - History buffer
     - Flip-flops
     - 256 entries of 4 bits

A large-table weight at row *r* and column *c* is held in bank ``c[3]`` at word *r*, bits ``8*c[2:0] + 7`` down to ``8*c[2:0]``. The Braniewo BPU rebank note gives the full map. A lookup enables only the addressed bank of each large table. The two banks' words are selected by column bits 2:0 and the bank by a registered copy of column bit 3, which adds one 2-to-1 multiplexer after the column select in cycle 2.

Snapshot entry *t* holds the recency stack entries 0 to 7 in register file 0 and 8 to 15 in register file 1, entry *i* in bits ``8*(i%8) + 7`` down to ``8*(i%8)``. The read address of both register files is driven from ``res_tag`` and their read enable from ``res_valid``, so the snapshot of a resolving tag is read at the end of the resolve cycle.

Every macro sits behind a wrapper module (``bpu_ram_256x64``, ``bpu_regfile_64x64``), as do the clock gates (``bpu_clock_gate``) and synchronizers (``bpu_sync``, ``bpu_reset_sync``). The kit's simulation model of the 256x64 RAM ORs each write into the old word, and the kit's register-file model has the ports of a single-port RAM. The project's own behavioural models of both macros replace them in simulation and sign-off. The 256x128 macro is removed from the flow's macro list at build time, so any stray instance fails the build.

History
-------

The history buffer holds 256 entries of a direction bit and the three path bits of a branch, with a head pointer that names the slot of the next push. The live history registers hold the newest 64 direction bits (``ghist[0]`` newest) and the path bits of the newest 10 entries, so the cycle-1 hash never reads the buffer. At all times the live registers equal the 64 buffer entries below the head.

At the end of its cycle 5 every lookup that is not squashed pushes its delivered direction (``prd_taken``) and its path bits: it writes buffer slot ``head``, increments the head and shifts the live registers. The direction and path history therefore lack the up to four lookups still ahead in the pipeline when a lookup is hashed, and the reference model has the same lag.

The buffer is read through two rotators, each of which selects the 64 entries below a given slot. One reloads the live registers at a repair, the other gives the trainer the window of a recorded lookup.

Recency stack and counters
--------------------------

The recency stack holds 16 stack hashes, entry 0 the most recent. In its cycle 1 every valid lookup compares its ``sh`` with all 16 entries. ``pos`` is the lowest matching entry, or 16 if none matches. The lookup then moves its hash to the front. On a hit at ``pos`` the entries above ``pos`` move down by one, and on a miss every entry moves down and the last one is lost. A lookup in the next cycle sees the updated stack.

Two 6-bit saturating counters and an 8-bit loop hash are updated in cycle 1 from the PC and type alone, so they need no direction and no correction at a repair beyond restoring them.

* For a backward branch (``lkp_type[0] = 1``): if ``sh`` equals the loop hash, the loop count increments up to 63, otherwise it becomes 0 and the loop hash becomes ``sh``. The backward-branch count becomes 0.
* For a forward branch: the backward-branch count, which is the number of lookups since the last backward branch, increments up to 63. The loop count and hash are unchanged.

The features use the values after this update.

Branch record and tag state
---------------------------

Each tag owns one record. In cycle 1 the lookup writes ``pch``, ``lkp_type``, the head pointer as it stands in cycle 1 (the hash pointer), ``pos`` and the updated loop hash, loop count and backward-branch count, and in cycle 2 it writes its updated recency stack into the snapshot array. At the end of cycle 5 the prediction writes its push pointer (the slot that it pushes into) and its low-confidence flag. The record keeps no direction. These writes are not observable for a lookup that is later squashed, because its tag is allocated again by the corrected path before it can be predicted.

Each tag also has a predicted, a resolved and a pending state bit and an outcome bit, all cleared by reset.

* A valid lookup that is not squashed clears the predicted, resolved and pending state of its tag at the end of its cycle 1. If the tag was still predicted, its previous branch is dropped: DROPPED counts it if it was pending, and if the retire pointer names the tag, the pointer advances by one. A tag that was not predicted leaves the pointer where it is.
* At the end of cycle 5 a lookup that is not squashed sets its tag's predicted state, unless a repair clears it in the same cycle.
* An accepted resolve sets the resolved state and the outcome, and sets the pending state when the resolve is mispredicted or the record's low-confidence flag is set, and CONTROL.TRAIN_ENABLE is 1.

Repair
------

A mispredicting resolve of tag *A* accepted in cycle *R* clears the predicted, resolved and pending state of every tag from *A* + 1 up to the retire pointer minus 1, in ring order, at the end of cycle *R*. When the retire pointer equals *A*, that is every tag but *A*. These are the tags younger than *A*, together with free tags whose state is already clear. A clear wins over a predicted state set in the same cycle.

Every lookup sampled at the end of cycle *R* or earlier is squashed. Its changes at the end of cycle *R* still take place: a lookup in its cycle 1 during *R* takes the reuse actions for its tag, and a lookup in its cycle 5 during *R* pushes history and sets its tag's predicted state, which the younger-tag clear then overrides. After the end of cycle *R* a squashed lookup still delivers its prediction but changes no tag state, pushes no history and writes no record fields that are read later. Its updates of the recency stack and counters at the end of cycles *R* and *R* + 1 are overwritten by the restore.

At the end of cycle *R* + 1 the repair restores the recency stack from the snapshot of *A*, the loop hash and both counters from the record of *A*, and the head to the record's push pointer plus 1. It rewrites the direction bit of the buffer slot at the push pointer with ``res_taken``, and reloads the live registers from the 64 entries up to and including that slot, with the corrected bit. A second repair accepted in cycle *R* + 1 is applied at the end of *R* + 2 and overrides the first.

Prediction disable
------------------

CONTROL.PREDICT_DISABLE is a register of the ``clk`` domain, loaded like TRAIN_ENABLE by a CONTROL write and cleared by reset. In cycle 5 it forces the direction to not taken ahead of both of its uses, the prediction output register and the history push, and it leaves the magnitude, the saturation and the threshold compare alone. One gate on the direction is the whole change to the pipeline, so the latency and the throughput stay as they are.

The history stays on the path that the core fetches whatever the bit does. Each branch pushes the direction that it delivers, in the cycle in which it is registered for the pins, so the direction in the buffer and the one that the core followed are the same bit. The branch unit flags a mispredict when the delivered direction differs from the outcome, and a repair rewrites that branch's slot with ``res_taken`` and reloads the live registers from the slots up to it. After a repair the history therefore holds the path that the core fetches after its redirect: the delivered directions of the older branches and the true direction of the resolved one. An older branch that is still unresolved keeps its delivered direction until its own resolve, which corrects it if it was wrong, so once every branch up to the resolved one has resolved the history holds their true directions. This holds for branches predicted with the bit clear, set or changing between them, exactly as in release 1.0, where the delivered and the predicted direction were always equal. A branch delivered as not taken that turns out not taken needs no repair, since the history already holds not taken.

The branch record keeps its hash pointer, push pointer and low-confidence flag as before. Training decides on ``res_mispredict`` and the low-confidence flag, so while the bit applies it trains the branches that the core found mispredicted, which are those actually taken, and the low-confidence ones. Outside low confidence it therefore moves weights only toward taken: a not-taken branch whose sum favours taken is not trained, and a taken branch is trained at every resolve. The perceptron's own rule would need the sign of the sum in every record, which the change does not add.

Training
--------

The trainer serves tags in ring order through the retire pointer, which names the oldest tag that is not yet retired and is 0 after reset. A tag is served only when every older tag has been resolved and retired, so an update of a branch on the wrong path of an older unresolved branch is never trained.

In each cycle in which the trainer is idle, the tag at the retire pointer is both predicted and resolved, and no lookup that is not squashed has the same tag in its cycle 1:

* If the tag is not pending, it is retired. Its predicted and resolved state are cleared and the pointer advances, at the end of the cycle.
* If it is pending, it is retired in the same way and the trainer starts its update: TRAINED counts it, and the record and history window are read (step 0).

An update then runs through fixed steps. Step 0 is the cycle in which the tag is taken, steps 1 to 3 are the three cycles after it, and the next tag can be taken in the cycle after step 3.

.. list-table::
   :header-rows: 1

   * - Step
     - Work
   * - 0
     - Read the record, the outcome and the 64-entry history window below the hash pointer
   * - 1
     - Recompute every index with the second hash unit. At the end of the step push one entry (row, column, direction, tag) into each large-table queue. A queue that holds 4 entries during the step takes none, and LARGE_SKIPPED counts the update once unless it has been cancelled by then
   * - 2
     - Read the N small-table weights through the second read port
   * - 3
     - Move each small-table weight one step toward the outcome, saturating at -32 and 31, and write it at the end of the step

From the cycle in which a lookup that is not squashed has the update's tag in its cycle 1, no write of that update takes place. No queue entry is pushed for it, an entry already queued leaves its queue at the end of that cycle whatever its phase, and the small-table writes are skipped.

Each large table has a queue of 4 entries. Its head entry is served in three phases. In a cycle with no valid lookup in cycle 1 (a free cycle), both banks are read at the entry's row. In the next cycle the 128-bit row is registered with the addressed weight moved one step toward the outcome, saturating at -128 and 127. In the next free cycle after that, both banks are written with the row, LARGE_WRITES counts it, and the entry leaves the queue. Because every rule above is stated for the whole table, the flat reference model knows nothing of banks and still gives the same weights in the same cycles. The four queues receive the same entries and serve them in the same cycles, so they are always equally full. Under lookups in every cycle the large tables do not train, exactly as with the single-port 256x128 macro. The queues then fill, later updates skip the large tables, and the small tables still train at the trainer's own rate of one update every four cycles. A full queue therefore never holds the trainer back, and a pending update is lost only when its tag is reused before the trainer reaches it.

Reset
-----

The resets, their synchronizers and minimum lengths are given in the interface document. Registers use synchronous reset, since no ASAP7 scan flop has an asynchronous one. Reset clears the pipeline, the live history registers, the head, the recency stack, the loop hash and both counters, the tag states, the retire pointer, the trainer and its queues. An 8-bit row counter is cleared in every cycle in which the ``clk`` domain is out of reset and increments in every reset cycle. In every reset cycle, both banks of every large table are written with zero at the counter's row, every small table at the entry given by the counter's low six bits, and the history buffer at the counter's slot. After 256 reset cycles every weight and buffer entry is zero. In silicon the counter may start anywhere at power-up, since 256 consecutive counts cover every row. In a four-state simulation it stays unknown until the domain has been out of reset once, which the interface document provides for. Reset opens every entry clock gate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - ``clk``
     - 1.25 ns
     - 10 ns
     - Predictor, tables, registers, ``clk`` side of the register port
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - 10 ns
     - Register port capture, ``cfg_ack`` and ``cfg_rdata``

The two clocks are asynchronous. Only the registered request and acknowledge cross, each through a two-flop synchronizer. The captured address, write data and the held read data are stable while they are read in the other domain, and the flow bounds their paths by a maximum delay of one ``clk`` period.

Clock gates are the ASAP7 integrated clock gate with its test enable on ``scan_en``. They gate the small-table entries, the record entries and the pipeline stages of the trainer. Scan is full, with eight chains on ``clk`` and one on ``cfg_clk``. No chain crosses a domain or ends on a synchronizer's first stage, and the reset synchronizers are bypassed by ``test_mode``.

Timing exceptions
-----------------

Both modes carry the same eight exceptions, on the two reset pins and on the crossings of the register port. Each bounds an asynchronous path by a maximum delay and lifts its hold check, since no hold relation exists between unrelated clocks or from an asynchronous pin. No multicycle path is used. The counts below are endpoints (register and clock-gate data pins, memory input pins, output ports) that each exception covers on the final layout at the slow corner, as ``make report-exceptions`` gives them (release run r21 of release 1.2, the same counts as release 1.1). The CONTROL.PREDICT_DISABLE register of release 1.1 added one endpoint to the crossings from ``cfg_clk`` and to the reset bound in mode ``shift``.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Endpoints
     - Reason
   * - ``set_max_delay 1250 -ignore_clock_latency -from rst_n``
     - ``func``
     - 1
     - Asynchronous reset, taken only by the first flop of the ``clk`` reset synchronizer, which passes both edges on, so only its delay is bounded
   * - ``set_false_path -hold -from rst_n``
     - ``func``
     - 1
     - Asynchronous to ``clk``, so no hold relation
   * - ``set_max_delay 1250 -ignore_clock_latency -from cfg_rst_n``
     - ``func``
     - 1
     - As ``rst_n``, for the ``cfg_clk`` reset synchronizer
   * - ``set_false_path -hold -from cfg_rst_n``
     - ``func``
     - 1
     - Asynchronous to ``cfg_clk``
   * - ``set_max_delay 1250 -ignore_clock_latency -from cfg_clk -to clk``
     - ``func``
     - 333
     - The request passes a two-flop synchronizer, and the held address and write data are read only after it, so one ``clk`` period bounds their skew
   * - ``set_false_path -hold -from cfg_clk -to clk``
     - ``func``
     - 333
     - Asynchronous clocks
   * - ``set_max_delay 1250 -ignore_clock_latency -from clk -to cfg_clk``
     - ``func``
     - 33
     - The acknowledge passes a two-flop synchronizer, and the 32 read-data bits stay held until they are taken
   * - ``set_false_path -hold -from clk -to cfg_clk``
     - ``func``
     - 33
     - Asynchronous clocks
   * - ``set_max_delay 10000 -ignore_clock_latency -from rst_n``
     - ``shift``
     - 10,013
     - The tester holds ``rst_n`` steady while it shifts, and ``test_mode`` takes it around the synchronizer to every register with a reset, to the clock gate enables and to the memory ports (9,420 register and gate pins, 592 memory pins)
   * - ``set_false_path -hold -from rst_n``
     - ``shift``
     - 10,013
     - Held steady while the chains shift
   * - ``set_max_delay 10000 -ignore_clock_latency -from cfg_rst_n``
     - ``shift``
     - 35
     - As ``rst_n``, for the registers of the ``cfg_clk`` domain with a reset
   * - ``set_false_path -hold -from cfg_rst_n``
     - ``shift``
     - 35
     - Held steady while the chains shift
   * - ``set_max_delay 10000 -ignore_clock_latency -from cfg_clk -to clk``
     - ``shift``
     - 333
     - The synchronizers stay in the path in shift, and the clocks stay asynchronous
   * - ``set_false_path -hold -from cfg_clk -to clk``
     - ``shift``
     - 333
     - Asynchronous clocks
   * - ``set_max_delay 10000 -ignore_clock_latency -from clk -to cfg_clk``
     - ``shift``
     - 33
     - As above
   * - ``set_false_path -hold -from clk -to cfg_clk``
     - ``shift``
     - 33
     - Asynchronous clocks

In mode ``func`` 368 of 28,278 timed endpoints lie under an exception, and in mode ``shift`` 10,081 of 28,287. The sign-off command counts 21,568 excepted endpoints because it adds up the endpoints of every exception line over both modes, so an endpoint under a maximum delay and its paired false path counts twice, and because it also counts, in mode ``func``, the ``test_mode`` legs of the two reset bypass multiplexers, which case analysis holds off (20,828 in ``shift`` and 740 in ``func``). The report also shows that in mode ``func`` no exception covers a path launched and captured by ``clk`` (28,086 endpoints) or by ``cfg_clk`` (189 endpoints): each exception's own paths start at a port with no clock or at the other clock, and lifting every exception leaves the worst slack of each same-clock endpoint unchanged. ``make test-report-exceptions`` shows the report refusing a false path between two ``clk`` registers.

The two reset exceptions of mode ``shift`` cover far more endpoints than those of mode ``func``, because ``test_mode`` takes the reset pins around their synchronizers. The wide form is kept on purpose. A maximum delay from a pin with no clock relaxes no clocked check and only adds a bound, and narrowing it to some of the pins would leave the paths to the others with no bound at all.

Floorplan
---------

The outline is 2:1 with the long side from west to east, sized for 53% utilization of cells and macros over the core. Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West, about a third of the width
     - Input registers, history buffer, recency stack, both hash units, record flops, trainer, and the two register files inset from the west edge with pins facing east, within 30 um of the resolve pins
   * - Middle, about 100 um
     - The eight RAMs in a north row (tables 0 and 1) and a south row (tables 2 and 3). Each table's two banks stand side by side with their pin edges facing a shared channel for that table's address, select and training logic. A horizontal band between the rows carries the indices east and the weights to the adder tree
   * - East, the rest
     - Small tables, transfer function, adder tree, threshold, output registers at the east edge
   * - North-west corner
     - Register port, synchronizers, reset synchronizers

Lookup and resolve pins are on the west edge, prediction pins on the east edge, and the register port, clocks, resets and test pins on the north edge, with ``clk`` at its middle. Macros are placed R0 or MY, since their pins are on one vertical edge in M4. Signals route on M1 to M7. M8 and M9 carry power only, and the supply pins are on M9. The power grid is designed for a static drop within 3% per rail with 2.0 mW for each 256x64 RAM and 0.8 mW for each 64x64 register file.

Sizes and margins
-----------------

At the slow corner the period of 1,250 ps loses 30 ps to uncertainty and about 60 ps to the 5% derate. The SRAM read stage needs about 240 ps of clock to output (the typical-only view with its 10% derate) and about 150 ps of column select, bank select and wire. The resolve path into the register files' read address has about 490 ps after the 680 ps input delay, the uncertainty and the register file's setup, so the register files stand within 30 um of the resolve pins. Cycle 1 is the longest stage. The prediction outputs have 600 ps after the 620 ps output delay and leave registers at the east edge.

Plan for the 1 GHz speed grade
------------------------------

The next speed grade runs ``clk`` at 1.0 ns at the slow corner, with the same 30 ps setup uncertainty, 5% derates and extraction as this release. No timing change is made in this release. The constraints, the RTL and the layout stay as they are, and this section is a plan built on a study of the routed block of release 1.2 with its sign-off extraction (the layout of run r19). The 1.0 ns figures come from ``make report-gap`` and the 1.25 ns figures from ``make report-stages``, both on that block. Figures said to be measured on run r19 come from timing sessions on the same netlist and sign-off extraction, with the derived or the functional constraints, or from its final DEF.

The study reads the functional constraints with the period and the budgets that follow it changed, in a derived copy in the report folder. The budgets of ``clk`` keep their share of the period, the register port keeps its ``cfg_clk`` budgets, and the maximum delays of one ``clk`` period follow the period. The resolve inputs are timed twice: at their share of the period, and at the 680 ps that a wire across the core keeps whatever the period.

.. list-table::
   :header-rows: 1

   * - Budget
     - 1.25 ns
     - 1.0 ns
   * - Lookup input delay
     - 500 ps
     - 400 ps
   * - Resolve input delay
     - 680 ps
     - 544 ps, or 680 ps
   * - Prediction output delay
     - 620 ps
     - 496 ps
   * - Scan ports of ``clk``
     - 500 ps
     - 400 ps
   * - Maximum delay on the crossings and resets
     - 1,250 ps
     - 1,000 ps

Gap of each stage
~~~~~~~~~~~~~~~~~

The table gives the worst setup slack of each risk and stage at SS on run r19, with the threshold flavours of the cells on the data path of the worst path at 1.0 ns (launch register included, capture register not). The clock paths of these worst paths are all RVT, 7 to 13 cells from the ``clk`` pin to the registers. Paths into the register files rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1

   * - Risk or stage
     - 1.25 ns (ps)
     - 1.0 ns, resolve 544 ps
     - 1.0 ns, resolve 680 ps
     - Worst path at 1.0 ns
     - Data path RVT/LVT/SLVT
   * - Recency stack and its restore
     - +83.4
     - -154.2
     - -166.6
     - ``u_lookup.pc_1[4]`` to ``u_recency.stack[120]`` (544 ps), ``res_tag[0]`` to ``u_record.restore_fields[3]`` (680 ps)
     - 22/2/0, 1/3/7
   * - Tables into the adder tree
     - +117.4
     - -132.6
     - -132.6
     - ``u_sum.partial[1]`` to ``u_sum.sum[11]``
     - 17/5/0
   * - Bank select in the RAM read cycle
     - +411.1
     - +161.1
     - +161.1
     - ``u_large_2.column_2[0]`` to ``u_large_2.weight[6]``
     - 9/0/0
   * - Cycle 0, lookup input registers
     - +457.5
     - +307.5
     - +307.5
     - ``lkp_type[1]`` to ``u_lookup.type_1[1]``
     - 3/0/0
   * - Cycle 1, hash, recency stack, RAM inputs, indices
     - +95.8
     - -154.2
     - -154.2
     - ``u_lookup.pc_1[4]`` to ``u_recency.stack[120]``
     - 22/2/0
   * - Cycle 2, RAM read, column and bank select, snapshot write
     - +288.6
     - +38.6
     - +38.6
     - ``small_table[9].u_small.index_2[3]`` to ``small_table[9].u_small.weight[4]``
     - 11/0/0
   * - Cycle 3, transfer function, first adder levels
     - +118.6
     - -131.4
     - -131.4
     - ``small_table[11].u_small.weight[4]`` to ``u_sum.partial[37]``
     - 15/0/1
   * - Cycle 4, rest of the adder tree
     - +117.4
     - -132.6
     - -132.6
     - ``u_sum.partial[1]`` to ``u_sum.sum[11]``
     - 17/5/0
   * - Cycle 5, threshold, prediction registers, history push
     - +102.6
     - -147.4
     - -147.4
     - ``u_record.restore_fields[4]`` to ``u_history.path[5]``
     - 10/2/10
   * - Prediction outputs
     - +311.8
     - +185.8
     - +185.8
     - ``u_sum.prd_tag[5]`` to ``prd_tag[5]``
     - 3/0/1
   * - Squash of lookups in flight
     - +71.3
     - -42.7
     - -178.7
     - ``res_tag[0]`` to ``u_lookup.live_3``
     - 0/0/14
   * - Snapshot read from ``res_tag``
     - +132.1
     - +18.1
     - -117.9
     - ``res_tag[5]`` to ``raddr_in[5]`` of ``u_snapshot.u_rf_1``
     - 5/2/1
   * - Register port, ``cfg_clk`` to ``clk``
     - +449.6
     - +199.6
     - +199.6
     - ``u_cfg_port.hold_addr[5]`` to ``u_regs.counter[1].count[0]``
     - 11/0/0
   * - Register port, ``clk`` to ``cfg_clk``
     - +1,043.6
     - +793.6
     - +793.6
     - ``u_regs.read_data[13]`` to ``u_cfg_port.cfg_rdata[13]``
     - 3/0/0
   * - Scan inputs
     - +367.3
     - +217.3
     - +217.3
     - ``scan_in[6]`` to ``small_table[7].u_small.row[53].value[3]``
     - 3/1/0
   * - CONTROL.PREDICT_DISABLE to prediction and history
     - +403.4
     - +153.4
     - +153.4
     - ``u_regs.predict_disable`` to ``u_history.direction[91]``
     - 10/0/0

At 1.0 ns, 1,070 endpoints miss with the resolve inputs at 544 ps and 1,084 at 680 ps, of which 18 and 33 start at a resolve pin. The block's worst path at 544 ps is the trainer's read of the history window (-168.0 ps), which none of the rows above covers and which is planned in its own subsection below. At 680 ps it is the squash from ``res_tag`` (-178.7 ps). The failing paths of the lookup pipeline are mostly RVT, as synthesis and repair left them at 1.25 ns, while the timing repair of run r19 has already put the squash, the record read and the reload of cycle R + 1 largely in LVT and SLVT.

Threshold flavours
~~~~~~~~~~~~~~~~~~

LVT stays unrestricted, and SLVT stays within 32% of the cells. The grade uses the flavours as follows.

* Logic: every cell on a path that misses at 1.0 ns is LVT, and SLVT where LVT does not close the path.
* Flip-flops: RVT, except the launch and capture registers of the paths that still miss once the logic has changed. These are chiefly the trainer's window registers (``u_trainer.history_0``, ``u_trainer.path_0``), the retire pointer, the live bits (``u_lookup.live_*``) and the record's restore registers (``u_record.restore``, ``u_record.restore_fields``), which go to LVT or SLVT.
* Clock tree: RVT, as in this release. Its 2,960 buffers and 1,159 clock gates in LVT gain another 10 to 13 ps on the paths that still miss, for 11.8 uW, and are held in reserve for the resolve side.

The policy was estimated on the routed block of run r19 without moving a cell, since the flavours of a cell share its footprint, pins and wires. For each step in turn (logic to LVT, logic to SLVT, registers to LVT, registers to SLVT), the cells of that kind on the worst path to every failing endpoint changed flavour, and the block was timed again, for up to 20 rounds a step. The whole clock tree was then changed to LVT on top. At the 680 ps budget the logic step to LVT was still finding cells after 20 rounds. A cell changed in two steps counts in both.

.. list-table::
   :header-rows: 1

   * - Step
     - Cells changed, resolve 544 ps
     - Cells changed, resolve 680 ps
   * - Logic to LVT
     - 2,951
     - 2,899
   * - Logic to SLVT
     - 1,215
     - 1,291
   * - Flip-flops to LVT
     - 50
     - 61
   * - Flip-flops to SLVT
     - 10
     - 22
   * - Cells changed in all, once each
     - 3,612
     - 3,593
   * - SLVT share before the policy
     - 1.78%
     - 1.78%
   * - SLVT share after the policy
     - 4.09%
     - 4.25%
   * - Clock tree to LVT, not adopted
     - 4,119
     - 4,119

.. list-table::
   :header-rows: 1

   * - Slack after the policy (ps)
     - Resolve 544 ps
     - Resolve 680 ps
     - With the clock tree in LVT, 544 ps
     - With the clock tree in LVT, 680 ps
   * - Recency stack and its restore
     - -7.2
     - -143.4
     - +5.8
     - -130.4
   * - Tables into the adder tree
     - +9.7
     - +9.7
     - +13.9
     - +13.9
   * - Cycle 1
     - +12.8
     - +12.8
     - +16.2
     - +16.2
   * - Cycle 3
     - +9.7
     - +9.7
     - +23.5
     - +23.5
   * - Cycle 4
     - +11.3
     - +11.3
     - +13.9
     - +13.9
   * - Cycle 5
     - +1.4
     - +45.3
     - +12.6
     - +55.9
   * - Squash of lookups in flight
     - -29.0
     - -165.2
     - -16.9
     - -153.1
   * - Snapshot read from ``res_tag``
     - +18.1
     - -14.8
     - +27.7
     - -5.2
   * - Block worst
     - -29.0
     - -165.2
     - -16.9
     - -153.1

.. list-table::
   :header-rows: 1

   * - Failing endpoints at 1.0 ns
     - Resolve 544 ps, all
     - Resolve 544 ps, from a resolve pin
     - Resolve 680 ps, all
     - Resolve 680 ps, from a resolve pin
   * - Before the policy
     - 1,070
     - 18
     - 1,084
     - 33
   * - After the policy
     - 7
     - 7
     - 24
     - 24
   * - With the clock tree in LVT
     - 5
     - 5
     - 20
     - 20

With the policy the lookup pipeline and the trainer meet 1.0 ns at either resolve budget, and only paths from the resolve pins still miss. The study times setup only. Faster cells also shorten the hold paths through them, so hold at the fast corner must be timed again after the change, which the study did not do.

The leakage that the policy costs is an estimate. For each changed cell, the Liberty state-independent leakage of its old flavour at TT, the corner of the power figure, is subtracted from that of its new flavour, and the differences are summed. On the same values the standard cells of the netlist of run r19 leak 24.13 uW, while the sign-off power analysis of run r19 gives 20.2 uW (its 1.309 mW of leakage less the 1.289 mW of the ten memory views), so the estimate errs high by about a fifth.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
     - Leakage added at TT (estimate)
   * - Policy, resolve 544 ps
     - 3,612
     - +16.9 uW
   * - Policy, resolve 680 ps
     - 3,593
     - +18.3 uW
   * - Clock tree to LVT, on top
     - 4,119
     - +11.8 uW

The policy adds 70 to 76% to the standard cells' leakage estimate, about 1.3 to 1.4% to the block's leakage figure of run r19 and less than 0.1% to its power of 55.05 mW, because the memory views carry most of the leakage.

Trainer's read of the history window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's worst path at 1.0 ns before the policy runs from ``u_record.retire_pointer[2]`` to ``u_trainer.history_0[0]``. It is the read of step 0 of an update (see Training), which selects the record at the retire pointer, takes its hash pointer and rotates the history buffer to the 64 entries below it. No stage row ends on the trainer's registers, so none of them covers it. Measured on run r19, its cells take 1,064 ps and its nets 20 ps over 151 um, from the retire pointer (x 47.6 to 53.5 um) to the window registers (x 136.7 to 149.3 um) beside the history buffer. The gap is therefore one of logic depth. Its data path is 6/9/9 RVT/LVT/SLVT before the policy.

.. list-table::
   :header-rows: 1

   * - Trainer paths, run r19 (ps)
     - 1.25 ns
     - 1.0 ns, before the policy
     - 1.0 ns, after the policy
     - 1.0 ns, with the clock tree in LVT
   * - Into ``u_trainer.history_0``
     - +82.0
     - -168.0
     - +8.4
     - +16.7
   * - Worst into the trainer
     - +82.0
     - -168.0
     - +2.5
     - +11.1

The figures are the same at both resolve budgets. The 1.25 ns figure was measured with the functional constraints, and the figures after the policy by applying the report's lists of changed cells to the block in a separate timing session, which gives the report's block worst slacks again. After the policy the worst trainer path is the path bits of the same window (``u_record.retire_pointer[1]`` to ``u_trainer.path_0[28]``). The policy closes the trainer, as ``make report-gap`` shows, since every endpoint that still misses after it starts at a resolve pin (7 at 544 ps, 24 at 680 ps).

With 2.5 ps to spare, a register stage between the record read and the window rotation is planned in reserve. The trainer has no fixed latency to the pins, so the stage leaves the six-cycle lookup latency and the prediction throughput as they are. The Training section fixes the trainer's steps, however. With the stage, the index recompute, the queue push and the small-table read and write each move one cycle later, an update takes five cycles, and the trainer takes a tag every five cycles unless two updates overlap. The reference model and the testbench follow those steps, and the buffer is read one cycle later, so the change must show that no push or repair reaches the window in that cycle. It is a change of the specification and is reviewed as an architecture change before it is made.

Repair chain
~~~~~~~~~~~~

A mispredicting resolve in cycle R is restored at the end of cycle R + 1 (see Repair). The chain from ``res_tag`` through the record read into ``u_record.restore_fields``, and from there to the history, the recency stack and the counters, therefore holds exactly two cycles, and no other stage can lend it time. Cycle R also carries the snapshot read address and the squash of the lookups in flight, which both start at the resolve pins. The chain is planned as one item.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Path
     - Resolve 544 ps
     - Resolve 680 ps
     - After the policy, 544 ps
     - After the policy, 680 ps
   * - R
     - Resolve pins to the record read (``u_record.restore*``)
     - -30.6
     - -166.6
     - -7.2
     - -143.4
   * - R
     - ``res_tag`` to the squash (``u_lookup.live_*``)
     - -42.7
     - -178.7
     - -29.0
     - -165.2
   * - R
     - Resolve pins to the snapshot read address and enable
     - +6.9
     - -129.1
     - +6.9
     - -14.8
   * - R + 1
     - Record read to the history, recency stack and counters
     - -147.4
     - -147.4
     - +1.4
     - +42.8
   * - R + 1
     - Snapshot read data to the recency stack
     - +535.4
     - +535.4
     - +540.1
     - +540.1

Time can move between the two cycles only by the clocks of the registers between them, and a later clock costs hold margin at FF. Measured on run r19, the paths that the live bits launch have +146.8 ps after the policy at either budget (+56.6 ps before it). At FF the hold slack into the live bits is 22.7 ps from the lookup pins and 36.5 ps from the resolve pins, and into the restore registers 12.6 ps from the resolve pins. Beyond these margins hold repair adds delay on the paths from the resolve pins, whose minimum input delay is zero, and takes back the setup time that the skew gave, unless the chip provides a minimum input delay.

At 544 ps the policy leaves the record read 7 ps short and the squash 29 ps short (17 ps with the clock tree in LVT), and cycle R + 1 with 1.4 ps to spare. The record read can gain its 7 ps from placement. The squash is SLVT throughout and its nets add 13.8 ps, so it also needs a later clock on the live bits, of about 30 ps, which is near their hold margin. At 680 ps the policy puts the restore registers in SLVT, which gives cycle R + 1 43 ps. A later clock on those registers can pass that to the record read, which would still lack about 100 ps. The live bits would need a clock about 156 ps later, far beyond their hold margin, and the squash and the paths that they launch would still both be about 9 ps short (2 ps with the clock tree in LVT). Flavours, skew and placement therefore do not close the resolve side at 680 ps. The grade needs the resolve inputs at about their share of the period, which the chip must provide, or an architecture change to the work of cycle R, which is then reviewed as such.

Placement of the resolve side
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The positions were measured on the final layout of run r19. The RAMs stand in a north row (y 75.6 to 117.6 um) and a south row (y 2.2 to 44.2 um), both from x 75.8 to 175.0 um.

.. list-table::
   :header-rows: 1

   * - Item
     - Position on the final layout of run r19
   * - Resolve pins
     - West edge, y 46.0 to 52.3 um
   * - Register files (``u_snapshot``)
     - x 5.4 to 13.8 um, y 17.3 to 75.5 um
   * - Recency stack (``u_recency.stack``)
     - x 15.0 to 21.8 um, y 20.8 to 61.6 um
   * - Record entries (``u_record.entry*``)
     - x 8.0 to 78.8 um, y 23.8 to 102.3 um
   * - Restore registers (``u_record.restore``, ``u_record.restore_fields``)
     - x 41.5 to 60.4 um, y 71.8 to 91.0 um
   * - Restored direction (``u_record.restore_taken``)
     - x 100.5 um, y 66.4 um
   * - Live bits (``u_lookup.live_*``)
     - x 41.5 to 46.5 um, y 75.9 to 83.2 um
   * - Live history registers (``u_history.history``, ``u_history.path``)
     - x 113.9 to 126.1 um, y 53.7 to 67.2 um, and x 159.8 to 165.5 um, y 60.5 to 70.2 um
   * - History buffer (``u_history.direction``, ``u_history.path_bits``)
     - x 126.0 to 154.4 um, y 43.5 to 74.0 um, and x 115.6 to 174.2 um, y 42.4 to 110.4 um, in the band between the RAM rows and the channels between the RAMs

The register files stand beside the resolve pins. Measured on run r19, the worst record read (``res_tag[0]`` to ``u_record.restore_fields[3]``) runs 118 um. Of this, 58 um lie between the pin buffers and the tag decode and 29 um between the decode and the record's read multiplexer, and the path's nets add 18.6 ps of wire delay in all. The squash shares the first 58 um, and its nets add 13.8 ps. Placement can therefore recover little more than these wire delays and the load that they drive. For the grade the record's read multiplexer, the restore registers and the live bits are placed beside the resolve pins and the register files. The live history registers and the history buffer, which stand in the middle of the block on run r19, are moved into the west region, as the floorplan intends, so that the reload of cycle R + 1 does not cross to the middle. On run r19 the reload's worst path (``u_record.restore_fields[4]`` to ``u_history.path[5]``) runs 189 um, and its nets add 23.3 ps.

The snapshot read address path holds five buffers that hold repair added against the register files' hold time, since the resolve inputs have a minimum input delay of zero. On run r19 they take 244.6 ps at SS on the worst path (``res_tag[5]`` to ``raddr_in[5]`` of ``u_snapshot.u_rf_1``), more than that path misses by at 680 ps (117.9 ps before the policy). The grade's budgets give the resolve inputs a minimum delay from the chip, which a wire across the core has, so that the register files' hold needs fewer of them.

Stage balance
~~~~~~~~~~~~~

With the flavour policy no stage of the lookup pipeline has to move, but cycle 5 closes with 1.4 ps at 544 ps, cycle 3 with 9.7 ps, cycle 4 with 11.3 ps and cycle 1 with 12.8 ps. Cycle 5's worst path is the reload of cycle R + 1, which belongs to the repair chain. Time is spare in cycle 0 (308 ps, since the pins are registered with no logic before them), in cycle 2 (39 ps) and at the prediction outputs (186 ps). If the grade's layout falls short, the PC hash moves ahead of the lookup input registers into cycle 0 to relieve cycle 1, and the transfer function moves behind the small-table read into cycle 2 to relieve cycle 3, as far as cycle 2's 39 ps allow. Both keep the six cycles and the latency.

RTL freeze
----------

The RTL was frozen at commit c279f55, after the first full pass through synthesis, layout and the whole sign-off. A later change to it needs a reason from a report, a review or a failing test.

Release 1.1 changed the RTL after freeze for a change request of the core's bring-up: a bit that disables the predicted direction, and the block's revision in the ID register. It was made as an ECO on the routed block of release 1.0, with the RTL and testbench changes held as patches beside the frozen sources. The changed modules are the register block (``bpu_regs``), the sum stage (``bpu_sum``) and their connection in the top module.

Release 1.2 is the respin of the base layers that follows that ECO. The change of release 1.1 is part of the RTL and the testbench, and the whole flow builds the block again from them, with the floorplan, pins and outline of release 1.0. Its function is that of release 1.1, and no change is made for timing.
