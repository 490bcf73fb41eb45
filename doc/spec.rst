Braniewo BPU design specification
=================================

The Braniewo BPU is the conditional branch direction predictor of one server core. It is a multiperspective perceptron. Each lookup reads one signed weight from each of 4 + N feature tables, passes the small-table weights through a transfer function, sums all of them and predicts taken when the sum is not negative. Four large tables of 8-bit weights are held in SRAM, and N small tables of 6-bit weights are held in flip-flops. The block is implemented flat in ASAP7. One layout, built to a ``clk`` period of 0.909 ns, is signed off at three speed grades: as the level ``bpu_1100`` at 1.1 GHz, as ``bpu_1000`` at 1 GHz and as ``bpu`` at 800 MHz (see Speed grades). The ports, registers, interface rules and resets are given in the Braniewo BPU interface, which this document does not repeat.

This document describes release 4.0.1, which hands the layout of release 4.0 (commit f217350, final DEF SHA-256 04b2a552...) to chip integration and test. Release 4.0.1 changes no synthesized RTL, and it adds the test mode ``capture`` to the constraints of every level and to the hand-off views. Figures of the layout come from run r47, the recorded sign-off of the final layout at the three levels, and from run r48, the release run of commit f217350 from a clean checkout, unless a figure names another run. The trials, measures and figures of earlier layouts are given under Release history, each with its release.

Mode ``capture`` passes at every level on the layout of release 4.0 as it stands (run r49), so every mask is that of release 4.0, and the release run r51 signs off the three levels with it.

N is the parameter ``SMALL_TABLES`` of the top module, 12 by plan and allowed from 8 to 16. It is fixed at the first synthesis to come nearest 50,000 cells, and the value chosen is recorded in the run records and in the CONFIG register.

The plan estimated about 50,000 cells. The specification's ceiling is 100,000 cells, twice the estimate, because synthesis settings alone move the count by about half. At the first synthesis the block gave 40,853 cells with N = 16, the top of the accepted range. The layout of release 4.0 holds 40,368 cells at synthesis and 55,713 placed cells, 1,460 of them spare cells (run r47). The estimate is corrected to these measured sizes. No cell was added to reach it, and no function was left out to stay under it.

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

A large table's two RAMs are enabled only for these accesses. A lookup in its cycle 1 reads the bank of its column bit 3 at the index's row and leaves the other bank idle. A training read or write of the queue head, in a cycle with no valid lookup in cycle 1, enables both banks at the head's row, the write with columns 0 to 7 of the updated row in bank 0 and columns 8 to 15 in bank 1. In every reset cycle both banks are written with zero at the walk's row (see Reset). In any other cycle both banks are idle. The memories' planned power assumes one bank read per lookup, and the drop study of the reset walk assumes every RAM written in each reset cycle, so the testbench holds the RAM pins to these rules in every cycle.

Snapshot entry *t* holds the recency stack entries 0 to 7 in register file 0 and 8 to 15 in register file 1, entry *i* in bits ``8*(i%8) + 7`` down to ``8*(i%8)``. The read address of both register files is driven from ``res_tag`` and their read enable from ``res_valid``, so the snapshot of a resolving tag is read at the end of the resolve cycle.

Every macro sits behind a wrapper module (``bpu_ram_256x64``, ``bpu_regfile_64x64``), as do the clock gates (``bpu_clock_gate``) and synchronizers (``bpu_sync``, ``bpu_reset_sync``). The kit's simulation model of the 256x64 RAM ORs each write into the old word, and the kit's register-file model has the ports of a single-port RAM. The project's own behavioural models of both macros replace them in simulation and sign-off. The 256x128 macro is removed from the flow's macro list at build time, so any stray instance fails the build.

History
-------

The history buffer holds 256 entries of a direction bit and the three path bits of a branch, with a head pointer that names the slot of the next push. The live history registers hold the newest 64 direction bits (``ghist[0]`` newest) and the path bits of the newest 10 entries, so the cycle-1 hash never reads the buffer. At all times the live registers equal the 64 buffer entries below the head.

At the end of its cycle 5 every lookup that is not squashed pushes its delivered direction (``prd_taken``) and its path bits: it writes buffer slot ``head``, increments the head and shifts the live registers. The direction and path history therefore lack the up to four lookups still ahead in the pipeline when a lookup is hashed, and the reference model has the same lag.

The buffer is read through two rotators, each of which selects the 64 entries below a given slot. One reloads the live registers at a repair, the other gives the trainer the window of a recorded lookup.

Recency stack and counters
--------------------------

The recency stack holds 16 stack hashes, entry 0 the most recent. In its cycle 1 every valid lookup compares its ``sh`` with all 16 entries. ``pos`` is the lowest matching entry, or 16 if none matches. The lookup then moves its hash to the front. On a hit at ``pos`` the entries above ``pos`` move down by one, and on a miss every entry moves down and the last one is lost. A lookup in the next cycle sees the updated stack. Reset sets every entry to 0, which matches a ``sh`` of 0 like any other entry.

Two 6-bit saturating counters and an 8-bit loop hash, all 0 after reset, are updated in cycle 1 from the PC and type alone, so they need no direction and no correction at a repair beyond restoring them.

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

Training on mispredicts only
----------------------------

CONTROL.TRAIN_MISPREDICT_ONLY, which release 2.2 added, is a register of the ``clk`` domain loaded by a CONTROL write from write data bit 2 and cleared by reset, as the other CONTROL bits are. It acts where PREDICT_DISABLE does, in cycle 5: while it is 1 the low-confidence flag that the record keeps for the prediction is written as 0, so the branch trains only if it resolves as mispredicted. The magnitude, the threshold compare and the output ``prd_conf`` are left alone. A write in cycle *W* therefore first applies to the lookup sampled at the end of cycle *W* - 4, and a prediction formed before the write keeps the flag that it was given. TRAIN_ENABLE is still taken at the resolve, and the event counters count what takes place. The Braniewo BPU interface (Training on mispredicts only) gives the combinations.

The logic is one gate on the flag, the bit's register and its read-back, and bit 0 of ID. It has been part of the RTL since release 3.0.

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

The resets, their synchronizers and minimum lengths are given in the interface document. Registers use synchronous reset, since no ASAP7 scan flop has an asynchronous one. Reset clears the pipeline, the live history registers, the head, the recency stack, the loop hash and both counters, the tag states, the retire pointer, the trainer and its queues. An 8-bit row counter is cleared in every cycle in which the ``clk`` domain is out of reset and increments in every reset cycle. In every reset cycle, both banks of every large table are written with zero at the counter's row, every small table at the entry given by the counter's low six bits, and the history buffer at the counter's slot. After 256 reset cycles every weight and buffer entry is zero. The counter's row is 0 in the first reset cycle after the domain has been out of reset. In that first cycle a lookup that is still in its cycle 1 gives the large tables their row instead, so the walk writes zero at that lookup's row, and row 0 is written again in reset cycle 257, within the minimum length of 260 cycles. In silicon the counter may start anywhere at power-up, since 256 consecutive counts cover every row. In a four-state simulation it stays unknown until the domain has been out of reset once, which the interface document provides for. Reset opens every entry clock gate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode ``func``
     - Modes ``shift`` and ``capture``
     - Domain
   * - ``clk``
     - ``clk``
     - 0.909 ns (``bpu_1100``), 1.0 ns (``bpu_1000``), 1.25 ns (``bpu``)
     - 10 ns
     - Predictor, tables, registers, ``clk`` side of the register port
   * - ``cfg_clk``
     - ``cfg_clk``
     - 10 ns
     - 10 ns
     - Register port capture, ``cfg_ack`` and ``cfg_rdata``

The functional constraints take the ``clk`` period from the sign-off mode of each level, and every budget of ``clk`` follows it (see Speed grades). The layout is built to 0.909 ns.

The two clocks are asynchronous. Only the registered request and acknowledge cross, each through a two-flop synchronizer. The captured address, write data and the held read data are stable while they are read in the other domain, and the constraints bound their paths by a maximum delay of one ``clk`` period, 1,250 ps at 800 MHz, 1,000 ps at 1 GHz and 909 ps at 1.1 GHz.

Clock gates are the ASAP7 integrated clock gate with its test enable on ``scan_en``. They gate the small-table entries, each small table in front of its entry gates, the record entries, the pipeline stages of the trainer, and since release 3.0 each history buffer slot, the live history registers, each event counter, the register read data, CONTROL and THRESHOLD, and the update queue's entries (see Release history, Release 3.0, Power recovery). No gate takes its enable from a ``lkp_`` or ``res_`` pin. Scan is full, with eight chains on ``clk`` and one on ``cfg_clk``. No chain crosses a domain or ends on a synchronizer's first stage, and the reset synchronizers are bypassed by ``test_mode``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Use
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift
   * - ``capture``
     - Free, 0 to 2.5 ns after each clock that it reaches
     - 1
     - Stuck-at capture cycle and the switch of ``scan_en`` between shift and capture

In both test modes the reset synchronizers are bypassed, and the tester holds ``rst_n`` and ``cfg_rst_n`` steady. The flop-to-flop paths of mode ``capture`` are those of mode ``func`` and its chain paths those of mode ``shift``, so what the mode adds is the net of ``scan_en`` to every scan flip-flop's select pin, to every clock gate's test enable and to the ``scan_out`` gates, with its setup at SS, its hold at FF, and its slew and load. Its input delay of at most 2.5 ns and at least 0 is taken against each clock that ``scan_en`` reaches, from that clock's arrival at a register near the mean of its tree, as the other port budgets are. The clocks stay asynchronous in mode ``capture`` and each domain is timed on its own, so a capture cycle must pulse only one of the two clocks, or the ``clk`` registers loaded from ``cfg_clk`` must be masked (Braniewo BPU integration notes, Modes and scan).

Mode ``capture`` gives the same figures at the three levels, since both clocks run at 10 ns in it (run r49). Its worst setup is +3,542.9 ps at SS, from ``scan_en`` to ``scan_out[8]``, and its worst hold +9.0 ps at FF, the functional path from ``res_tag[3]`` to the read address of ``u_snapshot.u_rf_0``. The ``scan_en`` paths alone hold +22.1 ps at SS, +15.5 ps at TT and +9.9 ps at FF, all at select pins of ``small_table[3]`` row flip-flops, and the worst setup into a register is +5,455.8 ps at SS, at the test enable of a record row's clock gate. The project's own report of ``scan_en`` by endpoint kind (``make report-scan-enable``) reaches 13,236 select pins, 1,444 clock gate test enables and 9 scan outputs, with the worst hold at FF +9.4 ps at the select pins, +62.4 ps at the test enables and +330.3 ps at the scan outputs. Its own timer session reads 0.5 ps less than sign-off at the worst select pin. No slew or capacitance of the ``scan_en`` net is over its limit.

Timing exceptions
-----------------

Every mode carries the same eight exceptions, on the two reset pins and on the crossings of the register port. Each bounds an asynchronous path by a maximum delay and lifts its hold check, since no hold relation exists between unrelated clocks or from an asynchronous pin. No multicycle path is used. The counts below are endpoints (register and clock-gate data pins, memory input pins, output ports) that each exception covers on the final layout of release 2.0 at the slow corner, as ``make report-exceptions`` gives them at 1 GHz (run r25). They are the counts of releases 1.1 and 1.2, since the exceptions and the logic behind them are unchanged and only the bounds of mode ``func`` follow the period. The CONTROL.PREDICT_DISABLE register of release 1.1 added one endpoint to the crossings from ``cfg_clk`` and to the reset bound in mode ``shift``. The exception coverage of ``make signoff`` passed at the three grades on the layout of release 4.0 (run r48), and its counts of that layout were not kept in the run records.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Bound
     - Endpoints
     - Reason
   * - ``set_max_delay -ignore_clock_latency -from rst_n``
     - ``func``
     - 1,250 ps at 800 MHz, 1,000 ps at 1 GHz, 909 ps at 1.1 GHz
     - 1
     - Asynchronous reset, taken only by the first flop of the ``clk`` reset synchronizer, which passes both edges on, so only its delay is bounded
   * - ``set_false_path -hold -from rst_n``
     - ``func``
     - Hold check lifted
     - 1
     - Asynchronous to ``clk``, so no hold relation
   * - ``set_max_delay -ignore_clock_latency -from cfg_rst_n``
     - ``func``
     - 1,250 ps at 800 MHz, 1,000 ps at 1 GHz, 909 ps at 1.1 GHz
     - 1
     - As ``rst_n``, for the ``cfg_clk`` reset synchronizer
   * - ``set_false_path -hold -from cfg_rst_n``
     - ``func``
     - Hold check lifted
     - 1
     - Asynchronous to ``cfg_clk``
   * - ``set_max_delay -ignore_clock_latency -from cfg_clk -to clk``
     - ``func``
     - 1,250 ps at 800 MHz, 1,000 ps at 1 GHz, 909 ps at 1.1 GHz
     - 333
     - The request passes a two-flop synchronizer, and the held address and write data are read only after it, so one ``clk`` period bounds their skew
   * - ``set_false_path -hold -from cfg_clk -to clk``
     - ``func``
     - Hold check lifted
     - 333
     - Asynchronous clocks
   * - ``set_max_delay -ignore_clock_latency -from clk -to cfg_clk``
     - ``func``
     - 1,250 ps at 800 MHz, 1,000 ps at 1 GHz, 909 ps at 1.1 GHz
     - 33
     - The acknowledge passes a two-flop synchronizer, and the 32 read-data bits stay held until they are taken
   * - ``set_false_path -hold -from clk -to cfg_clk``
     - ``func``
     - Hold check lifted
     - 33
     - Asynchronous clocks
   * - ``set_max_delay -ignore_clock_latency -from rst_n``
     - ``shift``
     - 10,000 ps
     - 10,013
     - The tester holds ``rst_n`` steady while it shifts, and ``test_mode`` takes it around the synchronizer to every register with a reset, to the clock gate enables and to the memory ports (9,420 register and gate pins, 592 memory pins)
   * - ``set_false_path -hold -from rst_n``
     - ``shift``
     - Hold check lifted
     - 10,013
     - Held steady while the chains shift
   * - ``set_max_delay -ignore_clock_latency -from cfg_rst_n``
     - ``shift``
     - 10,000 ps
     - 35
     - As ``rst_n``, for the registers of the ``cfg_clk`` domain with a reset
   * - ``set_false_path -hold -from cfg_rst_n``
     - ``shift``
     - Hold check lifted
     - 35
     - Held steady while the chains shift
   * - ``set_max_delay -ignore_clock_latency -from cfg_clk -to clk``
     - ``shift``
     - 10,000 ps
     - 333
     - The synchronizers stay in the path in shift, and the clocks stay asynchronous
   * - ``set_false_path -hold -from cfg_clk -to clk``
     - ``shift``
     - Hold check lifted
     - 333
     - Asynchronous clocks
   * - ``set_max_delay -ignore_clock_latency -from clk -to cfg_clk``
     - ``shift``
     - 10,000 ps
     - 33
     - As above
   * - ``set_false_path -hold -from clk -to cfg_clk``
     - ``shift``
     - Hold check lifted
     - 33
     - Asynchronous clocks
   * - ``set_max_delay -ignore_clock_latency -from rst_n``
     - ``capture``
     - 10,000 ps
     - 10,298
     - The tester holds ``rst_n`` steady through shift and capture, and ``test_mode`` takes it around the synchronizer, so one test period bounds it
   * - ``set_false_path -hold -from rst_n``
     - ``capture``
     - Hold check lifted
     - 10,298
     - Held steady through the capture cycle
   * - ``set_max_delay -ignore_clock_latency -from cfg_rst_n``
     - ``capture``
     - 10,000 ps
     - 35
     - As ``rst_n``, for the registers of the ``cfg_clk`` domain with a reset
   * - ``set_false_path -hold -from cfg_rst_n``
     - ``capture``
     - Hold check lifted
     - 35
     - Held steady through the capture cycle
   * - ``set_max_delay -ignore_clock_latency -from cfg_clk -to clk``
     - ``capture``
     - 10,000 ps
     - 14,953
     - The clocks stay asynchronous and a capture cycle pulses one of them, so each domain is timed on its own
   * - ``set_false_path -hold -from cfg_clk -to clk``
     - ``capture``
     - Hold check lifted
     - 14,953
     - Asynchronous clocks
   * - ``set_max_delay -ignore_clock_latency -from clk -to cfg_clk``
     - ``capture``
     - 10,000 ps
     - 113
     - As above
   * - ``set_false_path -hold -from clk -to cfg_clk``
     - ``capture``
     - Hold check lifted
     - 113
     - Asynchronous clocks

Mode ``capture`` has the exceptions of mode ``shift``, and ``scan_en`` takes an input budget there instead of a constant. The resets and crossings of mode ``capture`` reach the same endpoints as in mode ``shift``, since ``test_mode`` is 1 in both, and ``scan_en`` has no exception.

On the final layout of release 2.0, in mode ``func`` 368 of 28,278 timed endpoints lie under an exception, and in mode ``shift`` 10,081 of 28,287. The sign-off command counts 21,568 excepted endpoints because it adds up the endpoints of every exception line over both modes, so an endpoint under a maximum delay and its paired false path counts twice, and because it also counts, in mode ``func``, the ``test_mode`` legs of the two reset bypass multiplexers, which case analysis holds off (20,828 in ``shift`` and 740 in ``func``). The report also shows that in mode ``func`` no exception covers a path launched and captured by ``clk`` (28,086 endpoints) or by ``cfg_clk`` (189 endpoints): each exception's own paths start at a port with no clock or at the other clock, and lifting every exception leaves the worst slack of each same-clock endpoint unchanged. ``make test-report-exceptions`` shows the report refusing a false path between two ``clk`` registers.

On the layout of release 4.0 the sign-off command counts 20 exceptions and 22,182 excepted endpoints of 57,291 timed endpoints over modes ``func`` and ``shift`` at each level (run r47), summed in the same way.

Over the three modes the sign-off command counts 29 exceptions and 72,980 excepted endpoints of 100,620 timed endpoints at each level (run r49, recorded in run r50). The crossing exceptions of mode ``capture`` cover many more endpoints than those of mode ``shift`` (14,953 and 113 against 344 and 33), because ``scan_en`` is timed against both clocks: its delay against ``cfg_clk`` reaches every ``clk`` select pin and test enable, and its delay against ``clk`` every ``cfg_clk`` select pin, and those paths fall under the bounds between the two clocks. Each domain's select pins are thus timed against their own clock, with a hold check, and against the other clock only within the asynchronous bound. The exception report of mode ``capture`` counts 25,055 distinct excepted endpoints of 43,329 timed endpoints, and no exception covers a path launched and captured by the same clock (43,056 ``clk`` and 269 ``cfg_clk`` endpoints).

The two reset exceptions of mode ``shift`` cover far more endpoints than those of mode ``func``, because ``test_mode`` takes the reset pins around their synchronizers. The wide form is kept on purpose. A maximum delay from a pin with no clock relaxes no clocked check and only adds a bound, and narrowing it to some of the pins would leave the paths to the others with no bound at all. The same holds in mode ``capture``.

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

Lookup and resolve pins are on the west edge, prediction pins on the east edge, and the register port, clocks, resets and test pins on the north edge, with ``clk`` at its middle. Macros are placed R0 or MY, since their pins are on one vertical edge in M4. Signals route on M1 to M7. M8 and M9 carry power only, and the supply pins are on M9. The power grid is designed for a static drop within 3% per rail with the memories' planned power, which scales with the clock: 2.0 mW for each 256x64 RAM and 0.8 mW for each 64x64 register file at 800 MHz, 2.5 and 1.0 mW at 1 GHz, and 2.75 and 1.1 mW at 1.1 GHz.

Two placement regions in the west hold the cells of the repair chain and of the history during placement (see Speed grades, Placement of the resolve side and history). They are set before global placement and removed once placement is legal, because a region left in the layout would be written into the GDS. The later stages keep the cells where they stand.

.. list-table::
   :header-rows: 1

   * - Region
     - Size and place (um)
     - Contents
   * - Resolve side
     - 10 x 20, at x 14.84 and y 37.95, beside the register files at the height of the resolve pins
     - Restore registers, live bits, the event register that counts repairs, and the logic between them and the resolve pins (the record's read multiplexer and the repair decision)
   * - History
     - 36 x 50, at x 38.74 and y 34.88, against the first RAM column and level with the band between the RAM rows
     - History buffer, live history registers, head, the trainer's window registers, and the logic that feeds only these (rotators and write decode)

On the final layout of release 4.0 the resolve region took 469 cells (35% of its area) and the history region 7,330 cells (62%) before global placement, and 42 and 170 cells that global placement left inside them joined them before legalization (run r45, whose layout runs r46 to r48 rebuilt). The regions stand at the same size and place as in release 2.0.

Sizes and margins
-----------------

At the slow corner the period loses 30 ps to uncertainty and about 5% to the derate, which is about 60 ps at 1,250 ps and 50 ps at 1,000 ps. The SRAM read stage needs about 240 ps of clock to output (the typical-only view with its 10% derate) and about 150 ps of column select, bank select and wire. The resolve path into the register files' read address has about 490 ps at 1.25 ns after the 680 ps input delay, the uncertainty and the register file's setup, and about 375 ps at 1.0 ns after 544 ps, so the register files stand within 30 um of the resolve pins. The prediction outputs have 600 ps after the 620 ps output delay at 1.25 ns and 474 ps after 496 ps at 1.0 ns, and they leave registers at the east edge. At 0.909 ns the derate takes about 45 ps, the resolve path to the register files has about 335 ps after 494.5 ps, and the prediction outputs have about 428 ps after 450.9 ps.

Speed grades
------------

The block is built once, to the constraints of 0.909 ns, and the same layout is signed off three times: as the level ``bpu_1100`` with ``clk`` at 0.909 ns, as ``bpu_1000`` at 1.0 ns and as ``bpu`` at 1.25 ns. The grades share the corners, derates, uncertainty, function, registers, ID (0x42505503), six-cycle latency, outline, pins, LEF abstract and testbench, and the testbench runs at the period of each level. Parts of one wafer are binned into the three grades by test. Paths through a memory rest on its typical-only view and are estimates.

Budgets
~~~~~~~

The budgets of ``clk`` are shares of the period, so one set of functional constraints serves every grade. The minimum input and output delays stay 0, those of the resolve inputs included. The register port keeps its 4 ns budgets on ``cfg_clk``, and modes ``shift`` and ``capture`` are the same at every grade.

.. list-table::
   :header-rows: 1

   * - Budget
     - Share of the period
     - ``bpu_1100``, 0.909 ns
     - ``bpu_1000``, 1.0 ns
     - ``bpu``, 1.25 ns
   * - Lookup input delay
     - 40%
     - 363.6 ps
     - 400 ps
     - 500 ps
   * - Resolve input delay
     - 54.4%
     - 494.5 ps
     - 544 ps
     - 680 ps
   * - Prediction output delay
     - 49.6%
     - 450.9 ps
     - 496 ps
     - 620 ps
   * - Scan ports of ``clk`` in mode ``func``
     - 40%
     - 363.6 ps
     - 400 ps
     - 500 ps
   * - Maximum delay on the crossings and the resets
     - One period
     - 909 ps
     - 1,000 ps
     - 1,250 ps
   * - Register port, on ``cfg_clk``
     - Not a share
     - 4 ns
     - 4 ns
     - 4 ns
   * - Memories' planned power, each 256x64 and 64x64
     - Scales with the clock
     - 2.75 and 1.1 mW
     - 2.5 and 1.0 mW
     - 2.0 and 0.8 mW

The resolve budget of 544 ps at 1 GHz is a requirement on the branch unit of the core (Braniewo BPU interface, Port timing). The block cannot meet 1.0 ns with the 680 ps that a wire across the core would keep at any period (see Repair chain and the resolve budget). At 1.1 GHz the branch unit must deliver a resolve by 494.5 ps after the edge, the same share of the period.

Stage floors
~~~~~~~~~~~~

At 1.1 GHz every row of the stage report keeps at least +20 ps of setup at SS. At 1 GHz the floors of release 3.0 hold (Release history, Release 3.0, Stage reserve), and at 800 MHz no floor applies. The stage report fails a row below its floor at either grade, and it was seen to fail at 1.1 GHz on the layout of release 3.0 (run r39) and on the final layout with the floor raised to +70 ps (``make test-report-stages GRADE=bpu_1100``). A floor of +20 ps is less than a metal-only change of the size of release 2.2 takes (32 ps from the cycle-5 flag path and 49 ps from the CONTROL load path), so such a change on release 4.0 may move parts out of the 1.1 GHz bin until the next base layers.

Sign-off of three grades
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table:: Mode ``func`` on the final layout (level ``bpu_1100`` run r46, the others run r47; run r48 repeated them)
   :header-rows: 1

   * - Figure
     - ``bpu_1100``, 0.909 ns
     - ``bpu_1000``, 1.0 ns
     - ``bpu``, 1.25 ns
   * - Setup at SS
     - +27.9 ps (``res_valid`` to ``u_snapshot.u_rf_0.u_rf/ren_in``)
     - +69.4 ps (the same path)
     - +183.4 ps
   * - Setup at TT and FF
     - +123.1 and +172.2 ps
     - +164.6 and +213.7 ps
     - +278.6 and +327.7 ps
   * - Hold at FF, TT and SS
     - +9.0, +24.2 and +35.1 ps
     - +9.0, +24.2 and +35.1 ps
     - +9.0, +24.2 and +35.1 ps
   * - Least row of the stage report at SS, and its floor
     - +27.9 ps, floor +20.0 ps
     - +69.4 ps, floor +20.0 ps
     - no floor

Mode ``shift`` gives +5.52 ns of setup at SS and the hold slacks of mode ``func``. At 1 GHz every row lies above the floor of release 3.0 and above its slack in release 3.0, the lookup input registers aside (+261.6 against +277.3 ps); the resolve side stands at +69.4 to +71.4 ps, cycle 4 at +121.6 ps and the trainer at +131.7 ps (``runs/stages_r47.txt``). The worst hold lies on ``res_tag[3]`` to ``u_snapshot.u_rf_0.u_rf/raddr_in[3]``, 4.9 ps less than in release 3.0.

Mode ``capture`` gives +3.54 ns of setup at SS (``scan_en`` to ``scan_out[8]``) and the hold slack of mode ``func`` at FF (+9.0 ps) at every grade, and its ``scan_en`` paths alone hold +9.9 ps at FF (run r49).

Slack of each risk and stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup slack of each risk and stage at SS, in mode ``func`` and in ps, from ``make report-stages`` at each grade with that grade's sign-off extraction on the final layout (run r47, ``runs/stages_r47.txt``), with the floor of each row at 1 GHz. The report's worst equals sign-off's at each grade, because its last row takes every endpoint that no other row holds. The floor at 1.1 GHz is +20 ps on every row. Paths through a memory are estimates.

.. list-table::
   :header-rows: 1

   * - Risk or stage
     - 1.1 GHz, setup SS
     - 1 GHz, setup SS
     - Floor at 1 GHz
     - Worst setup path at both grades
   * - Risk: recency stack and its restore
     - +29.3
     - +70.8
     - +22.3
     - ``res_tag[1]`` to ``u_record.restore_fields[1]``
   * - Risk: tables into the adder tree
     - +30.6
     - +121.6
     - +44.1
     - ``u_sum.partial[32]`` to ``u_sum.sum[11]``
   * - Risk: bank select in the RAM read cycle
     - +209.8
     - +300.8
     - +60.0
     - ``u_large_3.column_2[1]`` to ``u_large_3.weight[7]``
   * - Cycle 0: lookup input registers
     - +207.0
     - +261.6
     - +60.0
     - ``lkp_valid`` to ``u_lookup.valid_1``
   * - Cycle 1: hash, recency stack, RAM inputs, indices
     - +90.0
     - +181.0
     - +60.0
     - ``u_lookup.pc_1[10]`` to ``small_table[0].u_small.index_2[0]``
   * - Cycle 2: RAM read, column and bank select, snapshot write
     - +112.8
     - +203.8
     - +60.0
     - ``small_table[14].u_small.index_2[4]`` to ``small_table[14].u_small.weight[4]``
   * - Cycle 3: transfer function, first adder levels
     - +73.7
     - +164.7
     - +54.6
     - ``small_table[15].u_small.weight[4]`` to ``u_sum.partial[47]``
   * - Cycle 4: rest of the adder tree
     - +30.6
     - +121.6
     - +44.1
     - ``u_sum.partial[32]`` to ``u_sum.sum[11]``
   * - Cycle 5: threshold, prediction registers, history push
     - +43.6
     - +134.6
     - +40.2
     - ``u_record.restore_fields[3]`` to ``u_history.path[18]``
   * - Prediction outputs
     - +160.6
     - +206.5
     - +60.0
     - ``u_sum.prd_tag[3]`` to ``prd_tag[3]``
   * - Squash of lookups in flight (live bits)
     - +28.3
     - +69.8
     - +23.5
     - ``res_tag[4]`` to ``u_lookup.live_1``
   * - Snapshot read from ``res_tag`` (estimate)
     - +29.9
     - +71.4
     - +20.1
     - ``res_tag[4]`` to ``raddr_in[4]`` of ``u_snapshot.u_rf_0.u_rf``
   * - Repair cycle R: resolve pins to the record read
     - +29.3
     - +70.8
     - +22.3
     - ``res_tag[1]`` to ``u_record.restore_fields[1]``
   * - Repair cycle R: resolve pins to the snapshot read address (estimate)
     - +27.9
     - +69.4
     - +20.0
     - ``res_valid`` to ``ren_in`` of ``u_snapshot.u_rf_0.u_rf``
   * - Repair cycle R + 1: record read to history, stack and counters
     - +43.6
     - +134.6
     - +40.2
     - ``u_record.restore_fields[3]`` to ``u_history.path[18]``
   * - Repair cycle R + 1: snapshot read data to the recency stack (estimate)
     - +487.8
     - +578.8
     - +60.0
     - ``rdata_out[58]`` of ``u_snapshot.u_rf_0.u_rf`` to ``u_recency.stack[58]``
   * - Trainer: record and history window read
     - +40.7
     - +131.7
     - +35.6
     - ``u_record.retire_pointer[2]`` to ``u_trainer.history_0[9]``
   * - Register port, ``cfg_clk`` to ``clk``
     - +231.3
     - +322.3
     - +60.0
     - ``u_cfg_port.hold_addr[2]`` to ``u_regs.counter[3].count[11]``
   * - Register port, ``clk`` to ``cfg_clk``
     - +713.5
     - +804.5
     - +60.0
     - ``u_regs.read_data[31]`` to ``u_cfg_port.cfg_rdata[31]``
   * - Scan chains (scan inputs)
     - +232.1
     - +286.8
     - +60.0
     - ``scan_in[0]`` to ``spare_c45_sdff_0``
   * - CONTROL.PREDICT_DISABLE to prediction and history
     - +368.9
     - +459.9
     - +60.0
     - ``u_regs.predict_disable`` to ``u_history.direction[252]``
   * - Other paths, in no row above (9,088 endpoints)
     - +27.9
     - +69.4
     - +20.0
     - ``res_valid`` to ``ren_in`` of ``u_snapshot.u_rf_0.u_rf``

On the final layout the resolve side sets the limit at every grade. At 1.1 GHz the snapshot read enable (+27.9 ps), the squash (+28.3 ps), the record read (+29.3 ps) and the snapshot read address (+29.9 ps) stand lowest, with the adder tree next (+30.6 ps). The worst hold is +9.0 ps at FF at every grade, on ``res_tag[3]`` to ``u_snapshot.u_rf_0.u_rf/raddr_in[3]`` (an estimate). A path between two registers of ``clk`` has 341 ps more at 800 MHz than at 1.1 GHz, and a path from or to a pin less, because its budget is a share of the period.

Threshold flavours
~~~~~~~~~~~~~~~~~~

SLVT may take at most 32% of the cells, and LVT and RVT are free. Synthesis and the repair steps of the layout use LVT and RVT only, and SLVT is kept out of them. A flavour stage between fill and the ECO then works on the routed block with extracted wires. For every endpoint with less than 30 ps of setup slack, it first takes the hold buffers on the worst path to SLVT, whatever their hold slack, and then changes the cells on the worst path in four steps of up to 20 rounds each:

#. Logic cells from RVT to LVT.
#. Logic cells from LVT to SLVT.
#. Launch and capture flip-flops from RVT to LVT.
#. Launch and capture flip-flops from LVT to SLVT.

The 30 ps margin is the floor of the 1.1 GHz grade and about 10 ps for the difference between the flow's extraction and sign-off's. A logic cell with less than 20 ps of hold slack at its outputs keeps its flavour, because a faster cell also shortens the hold paths through it, and a register keeps its flavour under 10 ps of hold slack, since a flip-flop's flavour moves only its clock to output. The ECO stage gives back with whole buffers the hold that the hold buffers in SLVT take. The clock tree stays RVT, and an LVT tree was not needed. The flavours of a cell share its footprint and pins, so no cell moves, and the layout reads the LVT and SLVT flip-flop libraries for the stage. The stage lists every cell that it changes, with the leakage added at TT estimated from the Liberty values.

Flavour mix
^^^^^^^^^^^

The final netlist holds 302 SLVT cells (0.53%), against at most 32%: 41 hold buffers and 261 logic cells on the worst paths of endpoints under the flavour stage's margin, and none in the clock tree, which stays RVT. Three launch or capture flip-flops are LVT. The leakage of the standard cells is 0.021 mW at TT, against 0.017 mW in release 3.0 (``make report-power``).

Placement of the resolve side and history
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A mispredicting resolve reads the record in cycle R and restores the recency stack, the counters and the history at the end of cycle R + 1 (see Repair). Without placement regions, the 1.0 ns layout of release 2.0 spread this chain over half the block, with the restore registers 62 to 95 um and the history buffer 123 to 199 um from the west edge, where the resolve pins are. Two placement regions now hold it together (see Floorplan). Their members are found by query before global placement.

* The resolve region holds the restore registers (``u_record.restore*``), the live bits (``u_lookup.live_*``), the repair event register (``u_regs.counted_events``), and every logic cell that lies both in the fan-in of these registers and in the fan-out of the resolve pins. These are the record's read multiplexer and the repair decision. The region stands beside the register files at the height of the resolve pins.
* The history region holds the history buffer, the live history registers, the head and the trainer's window registers (``u_trainer.history_0``, ``u_trainer.path_0``), and the logic cells that feed only these, which are the rotators and the write decode. The region stands against the first RAM column, level with the band between the RAM rows.

Cells that global placement leaves inside a region join it before legalization, and the regions are removed once placement is legal. Release 2.0 compares the layouts without and with the regions (Release history, Release 2.0).

Useful skew and stage balance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Neither is used. Every path meets the period of its grade at sign-off with the clock tree as built, and no register's clock was moved for useful skew, so hold at FF keeps its margin on the paths from the resolve pins, whose minimum input delay is 0. No stage moved within the six cycles.

Trainer
~~~~~~~

The trainer's read of the history window (step 0 of an update, see Training) selects the record at the retire pointer, takes its hash pointer and rotates the history buffer to the 64 entries below it. The trainer has no fixed latency to the pins, but its steps are part of the specification and the reference model. The window registers stand in the history region, and on the final layout the trainer closes with +40.7 ps at 1.1 GHz and +131.7 ps at 1 GHz (``u_record.retire_pointer[2]`` to ``u_trainer.history_0[9]``, run r47). The register stage between the record read and the window rotation that the study of release 1.2 held in reserve is not used, so the steps stay as Training gives them.

Repair chain and the resolve budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair chain holds exactly two cycles. In cycle R the resolve pins drive the record read into the restore registers, the snapshot read address and the squash of the lookups in flight (the live bits). In cycle R + 1 the restore registers and the snapshot read data reload the history, the recency stack and the counters. No other stage can lend the chain time, and time moves between its two cycles only by the clocks of the restore registers and the live bits. A later clock on them costs hold margin at FF on the paths from the resolve pins, whose minimum input delay is 0, and hold repair would then add delay that takes back the setup time that the skew gave.

The study of release 1.2 found that flavours, skew and placement do not close the resolve side at 680 ps at 1.0 ns (Release history, Release 2.0), so every faster grade keeps the resolve budget at its share of the period, 544 ps at 1 GHz and 494.5 ps at 1.1 GHz, and the chip must provide it.

Clock tree
~~~~~~~~~~

The tree builder runs as in release 2.1, and the tree stage then changes it in four steps before any repair. Plain register leaves on nets that also drive clock gates take a small front buffer (BUFx2, BUFx3 or BUFx4, or none), chosen so that they reach the gated registers beside them at SS and FF. Buffers behind gates, and the gates themselves (ICGx1 to ICGx4), whose registers come more than 8 ps after the median register are sized to the size that clocks their latest register earliest. Each memory clock pin is reached by a chain of its own: a BUFx12 tap beside the driver of a tree net below the trunks, chosen by arrival, up to three BUFx12 pads, and the BUFx12 at the memory's pin edge, built again until both corners land within 3 ps of the memory's offset from the mean register in release 2.2 (the snapshot register file ``rf_0`` 6 ps earlier, to stay inside its window). The register port's leaves of more than 8 registers are split in two by location. The history buffer's slot gates stand with their registers in the history region, with their enable decode.

Two further steps trim the tree's tails by size, without moving a cell or changing the tree's form.

* In the tree stage, after the gates are sized, every tree buffer and clock gate below the first trunk level whose registers fall outside a window holding all but 5% of the registers at each end (late arrival at SS, early at FF, the FF error weighted 1.5, the ratio of the bounds) is sized level by level, with the buffers of the tree stage from ``BUFx2`` to ``BUFx24`` and the gates ``ICGx1`` to ``ICGx4``, at most two sizes down.
* The tree stage judges its sizes on estimated wires, and those put the long trunk stages at levels 2 to 4 3 to 5.5 ps too slow each, so that whole branches read up to about 13 ps off against extraction. The ECO stage therefore trims the tails again on the extracted wires, with the derates off as the clock insertion check reads them: the tree buffers and gates from level 3 down that have no memory clock pin below them are sized within two steps, and a size is kept where it brings the registers of its driver's net at least 0.5 ps nearer a window 4 ps inside each end at SS and moves no memory clock pin by more than 1 ps. The ECO's repair and incremental route then follow. On the final layout it resized 18 cells, among them the level-4 drivers of the earliest leaves and nine history and record gates from ``ICGx1`` to ``ICGx2``.

On the final layout (run r47) the register skew is 48.6 ps at SS, 34.4 ps at TT and 30.6 ps at FF, within the bounds of 52.7, 50 and 36.0 ps, and every register and memory clock pin lies within the windows of release 2.0. The registers are clocked from 308.6 to 357.2 ps at SS (release 3.0: 307.6 to 361.7 ps). The late arrivals alone spread by 32.8 ps at SS and the early ones by 31.2 ps (``make report-clock-gap``), under the aim of 35 ps, and the skew at FF is 30.6 ps. The median gap between early and late arrival at one pin is 22.3 ps at SS, as in release 3.0.

The memories keep their own taps, set in the tree stage before hold repair, and the ECO's trim leaves the cells above them alone. Each memory clock pin's offset from the port reference register (SS: the memory's early arrival less the register's late one; FF: the memory's late arrival less the register's early one):

.. list-table:: Memory clock offsets (ps), release 4.0 (run r47) and release 3.0 (run r36)
   :header-rows: 1

   * - Memory clock pin
     - SS, 4.0
     - SS, 3.0
     - FF, 4.0
     - FF, 3.0
   * - ``u_large_0.u_bank_0``
     - +1.6
     - -6.8
     - +19.8
     - +17.3
   * - ``u_large_0.u_bank_1``
     - -5.4
     - -6.0
     - +18.8
     - +18.0
   * - ``u_large_1.u_bank_0``
     - -96.4
     - -87.8
     - -33.7
     - -30.3
   * - ``u_large_1.u_bank_1``
     - -98.7
     - -92.5
     - -34.9
     - -33.1
   * - ``u_large_2.u_bank_0``
     - -12.1
     - -14.2
     - +13.5
     - +9.1
   * - ``u_large_2.u_bank_1``
     - -16.4
     - -15.2
     - +5.6
     - +13.3
   * - ``u_large_3.u_bank_0``
     - -84.4
     - -87.1
     - -29.3
     - -32.6
   * - ``u_large_3.u_bank_1``
     - -31.0
     - -18.5
     - -1.3
     - +4.5
   * - ``u_snapshot.u_rf_0``, read and write clock
     - +2.4, +3.0
     - +2.6, +3.3
     - +20.1, +20.7
     - +23.1, +23.7
   * - ``u_snapshot.u_rf_1``, read and write clock
     - -67.4, -66.8
     - -55.0, -54.3
     - -18.7, -18.1
     - -13.2, -12.7

The snapshot register file ``rf_0``, whose pins carry the paths from the resolve pins, stays within 0.3 ps of its offset of release 3.0 at SS and is 3.0 ps earlier at FF, which gives its hold-bound address bits 3 ps more hold.

Power
~~~~~

Over the workload's sustained window the block draws 72.23 mW at 1.1 GHz, 65.78 mW at 1 GHz and 52.89 mW at 800 MHz, of which the standard cells with their wires and the clock tree draw 11.166, 10.154 and 8.131 mW (``make report-power``, ``runs/power_40_*.txt``). At 1 GHz and 800 MHz that is 2.1% above release 3.0 (9.950 and 7.967 mW), within the 5% that the grade allows. The clock network and the registers draw what they drew in release 3.0 (2.858 against 2.909 mW and 2.915 against 2.916 mW at 1 GHz), since the clock gates of release 3.0 stay. The rise lies in the combinational cells (4.120 against 3.869 mW): the repair buffers of the shorter period (1.586 against 1.425 mW), the hold buffers (0.262 against 0.208 mW) and the repair gates (0.073 against 0.040 mW). The leakage is 0.021 mW at TT, with 302 SLVT cells. The memories draw 61.06 mW at 1.1 GHz with their planned power of 2.75 and 1.1 mW.

``make report-power GRADE=...`` groups sign-off's per-instance power of a final layout and sums it to sign-off's total within 1%, or fails. The clock network is found in the netlist by walking back from every register, gate and memory clock pin to the clock ports. A net's switching power is charged to the cell that drives it, so the clock wire is the switching power of the nets that the tree's buffers and the clock gates drive. The report also lists each clock gate with the registers behind it and the duty of its enable, and the registers whose clock runs in every cycle with the share of cycles in which their data holds.

The clock gates are those of release 3.0 (Clocks and modes, and Release history, Release 3.0, Measures), and the memories' clocks are not gated.

Supply
~~~~~~

The sign-off drop analysis at the planned power of 1.1 GHz gives 2.09% on ``VDD`` and 1.71% on ``VSS`` (run r46), within 3% per rail, with the feed points and grid of release 3.0. At 1 GHz it reads 1.91% and 1.56%, and at 800 MHz 1.53% and 1.25% (run r48). The feed study at 1.1 GHz (``make ir-feeds GRADE=bpu_1100``, 72.2 mW in all) reads 1.64% on both rails on the signed-off pattern (2.08% on ``VDD`` scaled by 1.27), 1.84% and 1.82% with every fourth strap fed twice (2.34% scaled), 2.57% and 2.46% with one feed per strap (3.26% scaled) and 5.77% and 6.11% with the two end straps alone. At 1.1 GHz the chip therefore keeps two feeds on each fed strap, as at 1 GHz. The reset-walk study at 1.1 GHz (``make ir-reset-walk-study GRADE=bpu_1100``) reads 1.64% on ``VDD`` for the workload (2.08% scaled), 1.76% for the walk with every RAM at twice its planned power (2.24% scaled) and 1.91% at the write bound of four times (2.43% scaled), the worst point at ``u_snapshot.u_rf_1.u_rf`` and, at the bound, at ``u_large_0.u_bank_1.u_sram``.

Spare cells
-----------

The layout holds spare cells so that a later fix can reach the block as a change of metal and vias alone, with every cell and its place unchanged. The spares are a provision of the layout. They are not in the RTL or the synthesized netlist, the flow adds them during placement, and every figure of the functional cells is given apart from them.

Kinds
~~~~~

A cluster holds the kinds of the change of release 1.1 and of common small fixes. Its LVT copies serve a fix on a path with little slack, and the strong buffer and the hold delay cell stand in for the resizing and the buffers that a metal-only change cannot add. Every other spare is RVT.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In a cluster
     - In a doubled cluster
   * - ``sdff``
     - SDFHx1 (scan flip-flop, output QN)
     - 1
     - 2
   * - ``inv``
     - INVx1
     - 3
     - 10
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 1 each
     - 2 each
   * - ``and2``, ``or2``, ``and3``, ``and4``
     - AND2x2, OR2x2, AND3x1, AND4x1
     - 1 each
     - 4 each
   * - ``ao22``, ``oa21``
     - AO22x1, OA21x2
     - 1 each
     - 2 each
   * - ``xor2``
     - XOR2x1
     - 1
     - 1
   * - ``buf``
     - BUFx12f, the strong buffer
     - 1
     - 1
   * - ``hold``
     - HB4xp67, the hold delay cell
     - 1
     - 1
   * - ``inv_lvt``, ``nand2_lvt``, ``nor2_lvt``
     - INVx1, NAND2x1 and NOR2x1 in LVT
     - 1 each
     - 1 each
   * - ``tielo``
     - TIELOx1, which holds every spare input low
     - 1
     - 1

There is no spare clock gate. A register with an enable is built from an AO22 in front of a spare flip-flop, as the change of release 1.1 built CONTROL.PREDICT_DISABLE.

Places
~~~~~~

The clusters are placed after global placement at fixed legal sites and keep them to the final layout. A grid of 12 columns and 6 rows, 19.44 um apart, covers the core. A point inside a macro or its halo takes no cluster, and a point inside a placement region moves out past the region's nearest edge. Each cluster takes the nearest free stretch of up to 4 um in consecutive rows. Doubled clusters stand at the four interface groups, where interface changes land: the registers fed from the lookup pins, the registers that drive the prediction pins, the register port decode (the hold registers of the port and the read data, acknowledge and request registers of ``u_regs``) and the CONTROL and ID registers (THRESHOLD, PREDICT_DISABLE, TRAIN_ENABLE and TRAIN_MISPREDICT_ONLY). Every register of a group must lie within 25 um of a doubled cluster of its own group. A group is therefore split by location, one part more at a time, until every register lies within 22 um of the middle of its part (the centre of the box around the part's registers), and a doubled cluster is placed at each middle. A register that a placed cluster still leaves beyond 22 um, because the cluster found room only some way from its point, gets a cluster of its own. A further full cluster is added wherever a functional cell stands more than 22 um from one, so that every functional cell lies within 25 um of a full cluster once placement is legal. The 3 um between the two distances covers the cells that legalization and repair move after the spares are placed.

The provision of release 3.0 is placed again by the same rules after global placement. On the new placement the rules give 68 clusters and 1,460 spare cells (release 3.0: 67 and 1,465), 7 of the clusters doubled at the interface groups (3 lookup, 2 prediction, 1 register port, 1 CONTROL and ID; release 3.0 had 4 lookup clusters). ``make check-spares`` passes on the final layout: every interface register lies within 17.6 um of a doubled cluster of its group (``u_sum.prd_valid``), within the reach of 25 um.

Connection and names
~~~~~~~~~~~~~~~~~~~~

Every input of a spare gate and the data input of each spare flip-flop sit on the net of the cluster's tie-low cell, and the gates' outputs are open. The spare flip-flops are connected to ``clk`` before the clock tree is built, so the tree balances them like every register and sign-off times them, and to ``scan_en``. They are stitched into the scan chains by location like every other register, so the chains already count them. The gates, the tie cells and their nets are marked dont_touch, and the flip-flops are not, because the tree builder must connect their clock pins. A spare is named ``spare_<cluster>_<kind>_<index>`` (``spare_c12_nand2_0``), its cluster's tie cell ``spare_<cluster>_tielo`` and the tie net ``spare_<cluster>_low``. ``make check-spares`` holds the final layout to the placed one: a spare that is missing, moved, of another cell, or connected to anything but its tie net, its clock leaf, ``scan_en`` and its chain fails it. It reads the role of each cluster from the spare table that placement writes beside the placed layout (``reports/spares.tsv``), and it also fails on a cluster that the table lacks, on a cluster whose kinds are not those of its role, and on a register of an interface group that stands more than 25 um from every doubled cluster of its group. Distances run from the centre of the register to the mean of the centres of the cluster's cells. ``make report-spares`` lists the clusters, the cells by kind and flavour and the distances.

A metal-only change
~~~~~~~~~~~~~~~~~~~

A metal-only change keeps the base layers, pins and outline of the layout that it changes, and sign-off's frozen check holds it to them. It takes spares of the kinds it needs from the clusters nearest the logic it changes, disconnects their inputs from the tie net, and wires them with the metal and vias of the changed nets. A register is made from a spare flip-flop by rewiring its data input and output only. Its clock, scan enable and chain stay as they are, so the chain lengths, their polarity and the shift timing do not change. A fix cannot resize a cell, change a flavour or add a buffer, so its timing must fit the reserve of the part of the block it touches, with an LVT copy or the strong buffer where a spare in RVT is too slow and the hold delay cell where hold is short.

On the layout of release 4.0 the reserve is the setup slack of each row of the stage report (Slack of each risk and stage), at least +27.9 ps at 1.1 GHz and +69.4 ps at 1 GHz, with a worst hold of +9.0 ps at FF on the snapshot register file's read address (run r47). A change takes the reserve of the grade that its parts must keep (Stage floors).

The spare check judges a changed layout against the placed layout of its base layers (release 2.1 for the change of release 2.2) with two more files from the change (make variables ``SPARE_USED`` and ``SPARE_DONT_TOUCH``). The list of used spares has one line for each signal pin of each spare that the change uses, with the instance, the pin and the net as the DEF writes it, or ``-`` for an open pin (``spare_c55_and2_0 A _00105_``). The dont_touch table has a line ``inst <name> <0 or 1>`` for every spare instance and ``net <name> <0 or 1>`` for every tie net of the changed database, because a DEF does not carry the flag. Fields are separated by spaces or tabs. An unreadable or empty file, or any line that does not parse, blank lines included, fails the check.

Every spare of the placed layout must still stand at its place with its cell. A listed spare must have exactly the listed connections, which the check prints, and a listed gate that still has every input on the tie net and its output open fails. A used flip-flop must still be clocked by ``clk`` through the tree and take ``scan_en``, and it keeps its place in the chain, with the same scan neighbours at SI and QN as in the placed layout, while its D leaves the tie net and its QN gains at least one functional load. Every other spare is held to the rules of Connection and names, and one that breaks them fails the check once more by name, as a used spare that the list leaves out. Unused gates and tie cells must stay dont_touch and unused flip-flops free. A used spare may have lost the flag, and so may a tie net that gave up a pin to the change, but every other tie net must keep it. With the same list, ``make report-spares`` gives the used spares by kind and cluster and the free spares of each kind at every interface cluster and over the whole block.

RTL freeze
----------

The RTL was frozen at commit c279f55, after the first full pass through synthesis, layout and the whole sign-off. A later change to it needs a reason from a report, a review or a failing test.

The RTL of release 4.0.1 is that of releases 3.0.1 and 4.0. Each release that changed it after freeze names its reason under Release history.

Release history
---------------

Each release below keeps the trials, measures and figures of its own layout. Each release builds from its own commit (Braniewo BPU integration notes, Releases).

Release 1.0
~~~~~~~~~~~

The final netlist of run r15 (release 1.0, commit aaa6a11, the same as that of run r14) holds 51,881 cells once scan, the clock trees and timing repair are added (fill, decap and tap cells aside).

Release 1.1
~~~~~~~~~~~

Release 1.1 added 18 cells to the final netlist of release 1.0 by its ECO, 51,899 in all (run r17).

Release 1.1 changed the RTL after freeze for a change request of the core's bring-up: a bit that disables the predicted direction, and the block's revision in the ID register. It was made as an ECO on the routed block of release 1.0, with the RTL and testbench changes held as patches beside the frozen sources. The changed modules are the register block (``bpu_regs``), the sum stage (``bpu_sum``) and their connection in the top module.

Release 1.2
~~~~~~~~~~~

Release 1.2 is the respin of the base layers that follows that ECO. The change of release 1.1 is part of the RTL and the testbench, and the whole flow builds the block again from them, with the floorplan, pins and outline of release 1.0. Its function is that of release 1.1, and no change is made for timing.

Release 1.2, the same RTL built again by the whole flow, gives 40,768 cells at synthesis and 53,198 in the final netlist (run r21).

Release 2.0
~~~~~~~~~~~

Release 2.0 adds a 1 GHz speed grade. The block is built once, to the constraints of 1.0 ns, and the same layout is signed off twice: as the level ``bpu_1000`` with ``clk`` at 1.0 ns and as the level ``bpu`` with ``clk`` at 1.25 ns. Both grades have the corners, derates, uncertainty, function, registers, ID (0x42505502), six-cycle latency, outline, pins and testbench of release 1.2, and the testbench runs at the period of each level. Figures of the final layout come from the timing of run r25 with the sign-off extraction. Paths through a memory rest on its typical-only view and are estimates.

Release 2.0 changes no RTL. It builds the RTL of release 1.2 to the constraints of the 1 GHz grade, with the floorplan, pins and outline of release 1.0 and the placement regions given under Floorplan, and its layout is signed off at both speed grades.

Release 2.0, the same RTL built to the constraints of the 1 GHz grade, gives 41,661 cells at synthesis and 53,328 in the final netlist (run r25).

The budgets of ``clk`` are shares of the period, so one set of functional constraints serves both grades. The minimum input and output delays stay 0, those of the resolve inputs included. The register port keeps its 4 ns budgets on ``cfg_clk``, and mode ``shift`` is the same at both grades.

On the final layout of release 2.0 the resolve region took 458 cells (34% of its area) and the history region 7,715 cells (62%) before global placement, and 69 and 186 cells that global placement left inside them joined them before legalization (run r25).

Sign-off of both grades
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Mode ``func``, final layout of release 2.0, run r25
     - ``bpu_1000``, 1.0 ns
     - ``bpu``, 1.25 ns
   * - Setup at SS
     - +23.3 ps (``res_tag[2]`` to ``u_lookup.live_2``)
     - +137.3 ps (the same path)
   * - Setup at TT
     - +141.3 ps
     - +255.3 ps
   * - Setup at FF
     - +205.1 ps
     - +319.1 ps
   * - Hold at SS, TT and FF
     - +32.4, +22.5 and +12.2 ps
     - +32.4, +22.5 and +12.2 ps
   * - Port registers from the mean clock arrival, SS
     - 19.6 ps (at most 50 ps, 5% of the period)
     - 19.6 ps (at most 62.5 ps)

The whole sign-off of the final layout of release 2.0 gives SIGNOFF PASS at both levels. Mode ``shift`` gives +5.55 ns of setup at SS and the hold slacks of mode ``func`` at both grades. The layout of release 1.2, timed by the same sign-off at 1.0 ns (run r22), missed setup by 168.0 ps at SS (``u_record.retire_pointer[2]`` to ``u_trainer.history_0[0]``), with 1,070 of 28,229 endpoints failing and a total negative slack of -61.45 ns. Its hold slack was +9.3 ps at FF and its port registers lay within 22.1 ps of the mean clock arrival.

Threshold flavours
^^^^^^^^^^^^^^^^^^

For every endpoint with less than 20 ps of setup slack, the flavour stage of release 2.0 changes the cells on the worst path in four steps of up to 20 rounds each (Speed grades, Threshold flavours).

The 20 ps margin covers the difference between the flow's extraction and sign-off's. A cell with less than 20 ps of hold slack at its outputs keeps its flavour, because a faster cell also shortens the hold paths through it. Without this guard the stage took the hold buffers on the paths from the resolve pins to LVT, and the flow's hold slack fell from +12.1 to +2.6 ps. The clock tree stays RVT, and an LVT tree was not needed. The flavours of a cell share its footprint and pins, so no cell moves, and the layout reads the LVT and SLVT flip-flop libraries for the stage. The stage lists every cell that it changes, with the leakage added at TT estimated from the Liberty values.

.. list-table::
   :header-rows: 1

   * - Build at 1.0 ns
     - Cells changed
     - Flow's worst setup, before and after the stage
     - Leakage added at TT (estimate)
   * - Run r23, without the placement regions, no margin
     - 21, logic LVT to SLVT
     - -8.2 ps (7 endpoints, all from ``res_tag[0]``) to +6.1 ps
     - +0.37 uW
   * - Run r24, 20 ps margin
     - 12 to LVT and 109 to SLVT (0.20% of the cells)
     - +21.3 ps after the stage
     - +1.55 uW
   * - Final layout, run r25, with the regions, the margin and the hold guard
     - 3, hold buffers ``hold9539``, ``hold9549`` and ``hold5815`` (``BUFx2``) RVT to LVT, each with over 20 ps of hold slack
     - +14.3 to +20.4 ps, hold +12.1 ps before and after
     - Under 0.01 uW

On the final layout of release 2.0 no cell went to SLVT, and the ECO that follows found nothing to repair. Sign-off of run r23 gave +7.6 ps of setup at SS and +12.6 ps of hold at FF at 1.0 ns. The study of release 1.2 had estimated 3,612 changes and an SLVT share of 4.09% on the layout of run r19, which was built for 1.25 ns.

.. list-table::
   :header-rows: 1

   * - Final netlist, fill, decap and taps aside
     - Cells
     - RVT
     - LVT
     - SLVT
   * - Release 1.2, run r21
     - 53,198
     - 50,880
     - 1,369
     - 949 (1.78%)
   * - Release 2.0, run r25
     - 53,328
     - 45,743
     - 7,585
     - 0 (0.00%)

Placement regions
^^^^^^^^^^^^^^^^^

The table compares the 1.0 ns layouts without and with the regions, timed by the flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without the regions
     - With the regions
   * - Restore registers, x
     - 62 to 95 um
     - 15 to 24 um
   * - Live bits, x
     - 60 to 68 um
     - 17 to 21 um
   * - History buffer and live history registers, x
     - 123 to 199 um
     - 39 to 74 um
   * - Trainer's window registers, x
     - 136 to 181 um
     - 61 to 74 um
   * - Record read path, length
     - 77 um
     - 28 um
   * - Reload of cycle R + 1, length
     - 130 um
     - 66 um
   * - Worst setup before the placement repair
     - -29.4 ps (48 endpoints)
     - +9.3 ps
   * - Flow's worst setup after routing
     - -8.0 ps
     - +14.3 ps
   * - Fill of the west region after placement
     - 42.8%
     - 48.6%

The regions cost up to 16.8 um of legalization displacement and 7% more estimated wire length. These variants were tried and not kept:

* A resolve region of 20 x 24 um, which split the recency stack.
* The record's read multiplexer outside the resolve group, where it drifted up to 87 um away.
* A history region of 42 x 56 um, or one in the south-west, which crowded the record and overflowed.
* Regions kept through routing, which would be written into the GDS.

Useful skew, trainer and the resolve budget
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Neither is used. With the flavour stage and the regions, every path meets 1.0 ns at sign-off with the clock tree as built. No clock of the live bits or of the restore registers was moved, so hold at FF keeps its margin on the paths from the resolve pins, whose minimum input delay is 0. No stage moved within the six cycles. The RTL, the reference model and the testbench are those of release 1.2, and the architecture needed no new review. Moving the PC hash into cycle 0 or the transfer function into cycle 2, which the study held in reserve, was not needed.

On the layout of release 1.2 the trainer's window read was the block's worst path at 1.0 ns, at -168.0 ps from ``u_record.retire_pointer[2]`` to ``u_trainer.history_0[0]`` (run r22). Measured on run r19, its cells took 1,064 ps and its nets 20 ps over 151 um, so the gap was one of logic depth. On the final layout of release 2.0 the window registers stand in the history region, and the trainer closes with +46.9 ps at 1.0 ns (``u_record.retire_pointer[0]`` to ``u_trainer.path_0[6]``, run r25). The register stage between the record read and the window rotation that the study held in reserve is not used, so the steps stay as Training gives them.

On the routed block of release 1.2 (run r19) the study timed the resolve inputs at both budgets. At 680 ps, after the flavour policy, the restore registers in SLVT gave cycle R + 1 about 43 ps. A later clock on them could pass that to the record read, which would still lack about 100 ps. The live bits would need a clock about 156 ps later, far beyond their hold margin at FF (22.7 ps from the lookup pins and 36.5 ps from the resolve pins). Flavours, skew and placement therefore do not close the resolve side at 680 ps. A change to the work of cycle R that would accept 680 ps would change the function at the pins, which release 2.0 keeps as in release 1.2. The grade therefore keeps the resolve budget at its share of the period, 544 ps, and the chip must provide it.

On the final layout of release 2.0 at 1.0 ns, the same timing with the resolve inputs at 680 ps fails 35 endpoints. The worst is the squash, -112.7 ps from ``res_tag[2]`` to ``u_lookup.live_2``, which has +23.3 ps at 544 ps. This is 52.5 ps better than the study's -165.2 ps after the policy, but far from closing (``make report-resolve``, run r25).

Slack of each risk and stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The table gives the worst setup slack of each risk and stage at SS and the worst hold slack at FF, in mode ``func`` and in ps, from ``make report-stages`` at each grade with that grade's sign-off extraction, on the final layout of release 2.0 and on that of release 1.2. The hold figures are the same at both grades. The figures of release 1.2 at 1.0 ns are from the same report on the layout and extraction of run r22.

.. list-table::
   :header-rows: 1

   * - Risk or stage
     - Release 1.2, 1.0 ns (r22)
     - Release 1.2, 1.25 ns (r21)
     - Release 2.0, 1.0 ns (r25)
     - Release 2.0, 1.25 ns (r25)
     - Release 2.0, hold at FF
     - Worst setup path of the final layout of release 2.0
   * - Recency stack and its restore
     - -154.2
     - +83.4
     - +24.3
     - +138.3
     - +19.7
     - ``res_tag[2]`` to ``u_record.restore``
   * - Tables into the adder tree
     - -132.6
     - +117.4
     - +59.2
     - +309.2
     - +30.5
     - ``u_sum.partial[21]`` to ``u_sum.sum[11]``
   * - Bank select in the RAM read cycle
     - +161.1
     - +411.1
     - +301.5
     - +551.5
     - +101.9
     - ``u_large_2.column_2[2]`` to ``u_large_2.weight[2]``
   * - Cycle 0, lookup input registers
     - +307.5
     - +457.5
     - +281.4
     - +431.4
     - +15.3
     - ``lkp_valid`` to ``u_lookup.valid_1``
   * - Cycle 1, hash, recency stack, RAM inputs, indices
     - -154.2
     - +95.8
     - +110.3
     - +360.3
     - +16.0 (estimate)
     - ``u_recency.stack[92]`` to ``u_recency.stack[122]``
   * - Cycle 2, RAM read, column and bank select, snapshot write
     - +38.6
     - +288.6
     - +147.3
     - +397.3
     - +20.5 (estimate)
     - ``small_table[7].u_small.index_2[1]`` to ``small_table[7].u_small.weight[2]``
   * - Cycle 3, transfer function, first adder levels
     - -131.4
     - +118.6
     - +70.8
     - +320.8
     - +20.8
     - ``small_table[0].u_small.weight[4]`` to ``u_sum.partial[17]``
   * - Cycle 4, rest of the adder tree
     - -132.6
     - +117.4
     - +59.2
     - +309.2
     - +23.7
     - ``u_sum.partial[21]`` to ``u_sum.sum[11]``
   * - Cycle 5, threshold, prediction registers, history push
     - -147.4
     - +102.6
     - +48.8
     - +298.8
     - +36.9
     - ``u_record.restore_fields[0]`` to ``u_history.path[15]``
   * - Prediction outputs
     - +185.8
     - +311.8
     - +208.3
     - +334.3
     - +55.6
     - ``u_sum.prd_tag[0]`` to ``prd_tag[0]``
   * - Squash of lookups in flight (live bits)
     - -42.7
     - +71.3
     - +23.3
     - +137.3
     - +26.4
     - ``res_tag[2]`` to ``u_lookup.live_2``
   * - Snapshot read from ``res_tag`` (estimate)
     - +18.1
     - +132.1
     - +27.2
     - +141.2
     - +12.9 (estimate)
     - ``res_tag[4]`` to ``raddr_in[4]`` of ``u_snapshot.u_rf_0.u_rf``
   * - Repair cycle R, resolve pins to the record read
     - -30.6
     - +83.4
     - +24.3
     - +138.3
     - +19.7
     - ``res_tag[2]`` to ``u_record.restore``
   * - Repair cycle R, resolve pins to the snapshot read address and enable (estimate)
     - +6.9
     - +120.9
     - +25.2
     - +139.2
     - +12.9 (estimate)
     - ``res_valid`` to ``ren_in`` of ``u_snapshot.u_rf_0.u_rf``
   * - Repair cycle R + 1, record read to the history, recency stack and counters
     - -147.4
     - +102.6
     - +48.8
     - +298.8
     - +27.1
     - ``u_record.restore_fields[0]`` to ``u_history.path[15]``
   * - Repair cycle R + 1, snapshot read data to the recency stack (estimate)
     - +535.4
     - +785.4
     - +535.8
     - +785.8
     - +175.2 (estimate)
     - ``rdata_out[34]`` of ``u_snapshot.u_rf_1.u_rf`` to ``u_recency.stack[98]``
   * - Trainer, record and history window read
     - -168.0
     - +82.0
     - +46.9
     - +296.9
     - +30.1
     - ``u_record.retire_pointer[0]`` to ``u_trainer.path_0[6]``
   * - Register port, ``cfg_clk`` to ``clk``
     - +199.6
     - +449.6
     - +249.5
     - +499.5
     - No hold check
     - ``u_cfg_port.hold_addr[7]`` to ``u_regs.counter[2].count[23]``
   * - Register port, ``clk`` to ``cfg_clk``
     - +793.6
     - +1,043.6
     - +821.4
     - +1,071.4
     - No hold check
     - ``u_regs.read_data[19]`` to ``u_cfg_port.cfg_rdata[19]``
   * - Scan inputs
     - +217.3
     - +367.3
     - +290.8
     - +440.8
     - +12.2
     - ``scan_in[0]`` to ``u_record.predicted_last[3]``
   * - CONTROL.PREDICT_DISABLE to prediction and history
     - +153.4
     - +403.4
     - +273.3
     - +523.3
     - +24.9
     - ``u_regs.predict_disable`` to ``u_history.direction[1]``
   * - Other paths, in no row above
     - -161.0
     - +81.9
     - +24.3
     - +138.3
     - +12.9 (estimate)
     - ``res_tag[2]`` to ``u_regs.counted_events[1]``

On the final layout of release 2.0 the resolve side sets the limit at both grades. The squash (+23.3 ps at 1.0 ns), the record read and the repair event register (+24.3 ps) and the snapshot read address (+25.2 ps) would fail first, below a period of about 975 ps. The trainer (+46.9 ps) and cycle 5, whose worst path is cycle R + 1 of the repair chain (+48.8 ps), come next. Against the layout of release 1.2 at 1.0 ns, cycle 1 gains 264.5 ps and the trainer 214.9 ps, while cycle 0 and the prediction outputs, which have time to spare, change by less than 30 ps. The worst hold path at FF is a scan connection between two small tables (+12.2 ps), and the paths from the resolve pins keep at least +12.9 ps.

Release 2.1
~~~~~~~~~~~

Release 2.1 adds spare cells to the base layers of release 2.0, so that a later fix can reach the block as a change of metal and vias alone, with every cell and its place unchanged. The function, registers, ID, pins, outline, placement regions and both speed grades are those of release 2.0.

Release 2.1 changes no RTL. It is the layout of release 2.0 built again with the spare cells added after global placement and a clock tree built for the new placement, and it is signed off at both speed grades.

Release 2.1 placed one doubled cluster at the middle register of each group. Its final layout (run r28) holds 53 clusters on the grid, 4 doubled clusters and 10 added for reach: 67 clusters and 1,369 cells (147.4 um2), 2.53% as many as the 53,999 functional cells. Three of its groups had registers beyond 25 um of their own cluster: ``u_regs.threshold[0]`` at 38.3 um from the cluster of CONTROL and ID, the lookup input registers up to 66.9 um and the prediction output registers up to 103.0 um.

Reserve for a metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The reserve of release 2.1 at 1 GHz is the setup slack at SS and the hold slack at FF below, from the stage report of run r28. Hold in mode ``func`` includes the scan inputs, which a fix outside the chains does not touch.

.. list-table::
   :header-rows: 1

   * - Stage or unit
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Repair cycle R, snapshot read address
     - +26.8
     - +9.9
   * - Repair cycle R, record read
     - +29.2
     - +18.7
   * - Squash (live bits)
     - +30.4
     - +23.8
   * - Trainer
     - +43.6
     - +29.8
   * - Cycle 5 and repair cycle R + 1
     - +48.2
     - +37.5 and +23.5
   * - Cycle 4 and the adder tree
     - +52.1
     - +21.0
   * - Cycle 3
     - +62.6
     - +22.1
   * - Cycle 1
     - +113.1
     - +16.9
   * - Cycle 2
     - +130.3
     - +19.0
   * - Prediction outputs
     - +172.8
     - +51.3
   * - Cycle 0, lookup input registers
     - +308.0
     - +15.0
   * - Register port (``u_cfg_port``, the crossings)
     - +219.5
     - +17.6
   * - ``u_regs``
     - +29.9
     - +14.4 (+26.5 outside the chains)
   * - ``u_record``
     - +29.2
     - +12.4 (+16.4 outside the chains)
   * - ``u_lookup``
     - +30.4
     - +14.4
   * - ``u_history``
     - +48.2
     - +14.5 (+37.5 outside the chains)
   * - Small tables
     - +113.1
     - +12.5 (+34.5 outside the chains)
   * - ``u_large_0`` to ``u_large_3``
     - +77.9 to +149.0
     - +16.9 to +18.9
   * - ``u_snapshot`` (register files)
     - +26.8
     - +9.9

At 800 MHz a path between two registers of ``clk`` has 250 ps more, since the layout is the same, and a path from or to a pin gains less, because its budget is a share of the period. The resolve side and the snapshot read leave a metal-only change at 1 GHz about 27 to 30 ps, which is less than an RVT spare with a detour of wire costs at SS, so a fix there needs the LVT copies and a short route. The lookup pipeline from cycle 1 to cycle 5 has 48 ps and more, and the prediction outputs have 172 ps.

Release 2.2
~~~~~~~~~~~

Release 2.2 adds CONTROL.TRAIN_MISPREDICT_ONLY, a register of the ``clk`` domain loaded by a CONTROL write from write data bit 2 and cleared by reset, as the other CONTROL bits are. Release 2.2 builds it from spare cells on the base layers of release 2.1 (see The first metal-only change), and the RTL of release 2.1 with a patch stands for it in simulation, synthesis and equivalence.

Release 2.2 changed the function again after freeze, as a metal-only change on the routed layout of release 2.1, with its RTL, model and testbench changes held as patches beside the sources.

The first metal-only change
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.2 adds CONTROL.TRAIN_MISPREDICT_ONLY and raises ID to 0x42505503 on the base layers of release 2.1 (see Training on mispredicts only). The start is the final DEF of release 2.1, built again from its sources at 8 threads, and the build stops unless its SHA-256 is that of run r31. The change stage (``flow/change.tcl``) finds the nets that it enters by query from the RTL names of the registers around them and takes the nearest free spare of each kind, the register-port gates from the clusters of the register port decode and of CONTROL and ID. The slack and free spares at those points were read first on release 2.1 with the sign-off extraction at 1 GHz (``make report-change-survey``). The flag's path from the compare had +170.0 ps of setup at SS and the threshold's path into the compare the same, so the bit takes one gate at the flag's source instead of ten on the threshold. The change and its targets belong to the commit of release 2.2. Release 3.0 carries its function in the sources (see Power recovery, RTL freeze).

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Cluster
     - Distance from its place (um)
   * - Register of the bit, QN the complement, on ``clk``, ``scan_en`` and its chain as before
     - ``spare_c56_sdff_0`` (SDFHx1)
     - CONTROL and ID
     - 12.8 from the middle of TRAIN_ENABLE and PREDICT_DISABLE
   * - Write data bit 2 gated by the reset's complement
     - ``spare_c56_and2_0``
     - CONTROL and ID
     - 1.3
   * - The bit, from QN
     - ``spare_c56_inv_0``
     - CONTROL and ID
     - 1.9
   * - Next state: CONTROL's load enable (a write of 0x01, or the reset) selects the gated write data, its complement holds the bit
     - ``spare_c56_ao22_0``
     - CONTROL and ID
     - 0.3
   * - Read data bit 2: the old term, or address 0x01 and the bit
     - ``spare_c55_ao22_1``
     - Register port decode
     - 1.3 from ``read_data[2]``
   * - Read data bit 0: the old term, or address 0x00 (the revision's low bit)
     - ``spare_c56_ao22_1``
     - CONTROL and ID
     - 5.1 from ``read_data[0]``
   * - The bit carried to the compare
     - ``spare_c56_buf_0`` (BUFx12f)
     - CONTROL and ID
     - 2.5
   * - The compare's output (the flag's complement) or the bit, ahead of the inverter that drives the flag to the 64 records
     - ``spare_c33_or2_0``
     - Grid
     - 2.4 from that inverter

The change uses 8 of the 1,369 spares, no LVT copy and no hold cell. No cell is added, removed, moved, resized or swapped, and no fill changes. Each used spare loses dont_touch, with the tie nets of clusters c33, c55 and c56, and every other spare keeps the flag of release 2.1.

The nets of the change are 21: 7 new nets, the 3 functional nets that the change cuts and rejoins (the compare's output and the read terms of bits 0 and 2), 8 nets that gain loads (CONTROL's load and hold enables, the decodes of address 0x01 and of address bits 3:0 and 7:4, write data bit 2, the reset's complement and the spare flip-flop's own chain link), and the 3 tie nets that lose pins. Their wiring is removed and drawn again by the router with every other net held as it was, on M2 to M4, since none of them had wire above M4 in release 2.1. They come to 311 um of wire against 82 um before, 141 um of it on the buffered bit from the register port to the compare. The gated write data of the other CONTROL bits was not tapped, because its wire reaches M5. The masks of M1 to M4 and of the vias V1 to V3 change, and those of V4 to V8 and M5 to M9 are those of release 2.1, as sign-off's frozen check shows at both grades.

The change's own paths are every path through those 21 nets. At 1 GHz (run r32) the flag's path from the sum through the compare to the records has +137.9 ps of setup at SS (+170.0 ps before), against a reserve of +48.2 ps for the whole of cycle 5, and +95.8 ps of hold at FF. The register port's paths through the changed decodes and read terms have at least +271.2 ps of setup (+284.5 ps before), the write paths of CONTROL +483.2 ps (+532.1 ps), and the paths from the new register +365.8 ps. Hold on the change's paths is at least +24.5 ps at FF, on the chain link of the spare flip-flop (+19.3 ps before). Every endpoint of the block was compared with release 2.1 at SS and FF in both modes at both grades (``make compare-with-2.1``), and every one that moved by more than 1 ps is on a path of the change, on a port path whose budget moved with its reference register (at most 1.3 ps), or beside a new wire (33 endpoints at SS by at most 8.6 ps and 6 at FF by at most 3.3 ps, listed with the extractor's figures).

Release 3.0
~~~~~~~~~~~

Release 3.0 takes the change of release 2.2 into the RTL, the model and the testbench, and builds the base layers again. Its RTL changes after freeze each name their reason: the clock gates of the power recovery, from the rows of the power breakdown of release 2.2 (see Power recovery), and the test-mode bypass of the reset synchronizers, whose two terms are kept apart because sign-off's crossings check found ``rst_n`` reaching 10,280 pins through a consensus term that synthesis had formed.

Power recovery
^^^^^^^^^^^^^^

Release 3.0 is a respin of the base layers with the function of release 2.2, built again by the whole flow on the outline and pins of release 2.2, with less power in the standard cells, their wires and the clock tree. The memories draw most of the block's power and keep their clocks, enables, planned power and models, so they are left out of the target. The target is at least 10% less standard-cell power than release 2.2 at each grade, over the workload's sustained window of 2,000 cycles, from sign-off's per-instance power of the final layout.

Breakdown
"""""""""

``make report-power GRADE=...`` groups sign-off's per-instance power of a final layout and sums it to sign-off's total within 1%, or fails. The clock network is found in the netlist by walking back from every register, gate and memory clock pin to the clock ports. A net's switching power is charged to the cell that drives it, so the clock wire is the switching power of the nets that the tree's buffers and the clock gates drive. The report also lists each clock gate with the registers behind it and the duty of its enable, and the registers whose clock runs in every cycle with the share of cycles in which their data holds. The breakdown of release 2.2 (run r32) was taken first, and each measure below was chosen from one of its rows.

.. list-table:: Standard-cell power by group (mW), release 2.2 (r32) and release 3.0 (r36)
   :header-rows: 1

   * - Group
     - 2.2 at 1 GHz
     - 3.0 at 1 GHz
     - 2.2 at 800 MHz
     - 3.0 at 800 MHz
   * - Clock network: tree buffers, internal
     - 1.126
     - 1.047
     - 0.902
     - 0.839
   * - Clock network: clock gates, internal
     - 0.417
     - 0.218
     - 0.334
     - 0.175
   * - Clock network: clock wire, switching
     - 2.760
     - 1.644
     - 2.209
     - 1.316
   * - Register internal power
     - 4.491
     - 2.916
     - 3.595
     - 2.335
   * - Register output switching
     - 0.261
     - 0.238
     - 0.209
     - 0.190
   * - Combinational cells
     - 3.574
     - 3.869
     - 2.859
     - 3.095
   * - Leakage
     - 0.017
     - 0.017
     - 0.017
     - 0.017
   * - Standard cells
     - 12.647
     - 9.950 (-21.3%)
     - 10.124
     - 7.967 (-21.3%)
   * - Block, with the memories' 55.62 and 44.76 mW
     - 68.27
     - 65.57
     - 54.88
     - 52.72

.. list-table:: Standard-cell power by unit at 1 GHz (mW)
   :header-rows: 1

   * - Unit
     - 2.2 (r32)
     - 3.0 (r36)
   * - Clock tree (buffers and inverters)
     - 3.883
     - 2.682
   * - ``u_history``
     - 1.768
     - 0.978
   * - Small tables
     - 1.876
     - 1.587
   * - ``u_regs``
     - 0.452
     - 0.103
   * - ``u_update_queue``
     - 0.293
     - 0.060
   * - ``u_record``
     - 0.996
     - 0.981
   * - ``u_recency``
     - 0.291
     - 0.335
   * - Repair buffers
     - 1.295
     - 1.427
   * - Every other unit
     - 1.793
     - 1.797

Measures
""""""""

The measures were taken in the order of the plan, and each was measured with the breakdown on a trial layout of run r35 at 1 GHz. The folded sources built with the tree stage of release 2.1 gave 12.755 mW of standard-cell power, 0.9% more than release 2.2, which is the spread of a rebuild.

* Clock gates where registers were clocked in every cycle while their data held (breakdown rows: ``u_history.path_bits`` and ``direction``, 1.17 mW, data held in 99.9% of cycles; the event counters, 0.35 mW; the update queue entries, 0.25 mW, 98.3%). Each history buffer slot has a gate of its own, enabled by that slot's write from the reset walk, a repair or a push, since at most one slot is written a cycle. The head and the live history and path registers share one gate, enabled by reset, restore or push. Each event counter has a gate enabled by reset, a write to its address or its registered event strobe. The read data register has a gate enabled by a register access, and CONTROL and THRESHOLD one enabled by reset or a write. The update queue's entries are clocked only when an update is pushed or an entry leaves. Gated registers keep no hold path. Trial g1, which also gated the recency stack's entries: 12.755 to 11.304 mW, with the tree stage of this release.
* One gate per small table in front of its 64 row gates, enabled when any row of the table is written (breakdown rows: clock wire 2.76 mW and clock gates 0.42 mW, of which the 1,024 row gates of the small tables sat on the free-running leaves). The row gates' clock pins then switch only in the cycles in which their table is written. Trial g2, which also put a gate in front of each group of 16 history slot gates: 11.304 to 9.330 mW.
* The clock tree (breakdown row: clock network 4.30 mW). The tree is rebuilt for the new registers and gates, as described under Clock tree of release 3.0.
* Gates on the recency stack entries and gates over groups of 16 history slots were built and taken out again (Braniewo BPU design review, Release 3.0, Y1 and Y2). With them out, and with the repairs after the tree aiming for +60 ps of setup (see Stage reserve), the final layout draws 9.950 mW at 1 GHz, 21.3% less than release 2.2, and 7.967 mW at 800 MHz, 21.3% less.
* Sizes and flavours were not recovered. The leakage of the standard cells is 0.017 mW at TT, and the layout holds no SLVT cell, so a swap to RVT gains nothing measurable, and every stage keeps its reserve for a later metal-only change.

No measure changes the function, the latency or the throughput at the pins. Every gate is an instance of the clock gate wrapper with its test enable on ``scan_en``, and every enable is formed from registers, never from the ``lkp_`` or ``res_`` pins, so no gate stands on the resolve side. The memories' clocks are not gated. Each kind of new gate has a fault in the sign-off configuration that holds it open or drops a term of its enable, caught by its named run: ``history_slot_gate_open`` and ``history_live_gate_open`` by ``test=history``, ``counter_gate_open``, ``read_gate_open`` and ``control_gate_open`` by ``test=regport``, ``queue_gate_no_push`` by ``test=starve`` and ``table_gate_drop_row`` by ``test=workload``. Holding the queue gate open gives the logic of release 2.2 exactly, so its fault drops the push term instead.

Clock tree of release 3.0
^^^^^^^^^^^^^^^^^^^^^^^^^

On the layout of release 3.0 the tree stage had the four steps of Clock tree, without the trims that release 4.0 added.

On the final layout of release 3.0 (run r36) the register skew is 54.1 ps at SS, 41.3 ps at TT and 35.7 ps at FF, against 66.0, 46.1 and 36.0 ps in release 2.2, and every register and memory clock pin lies within the windows of release 2.0. The plain registers no longer arrive ahead of the gated ones beside them. The bound of 52.7 ps at SS, the figure of release 1.2, is missed by 1.4 ps: the branches behind the small tables' two gates spread by themselves, and the three attempts of run r35 are recorded in the design review (Y7).

The register skew of the clock insertion check holds a gap between the early and the late arrival at each register clock pin, 22.6 ps at the median at SS on the final layout of release 3.0 (run r36, ``make report-clock-gap``). The gap comes from the cell libraries. Every input pin of the ASAP7 cells has a capacitance range, and the timer loads each net with the low end of its pins' ranges in the early analysis and with the high end in the late one. The clock pins of the registers and the inputs of the tree buffers are 26 to 28% lighter in the early analysis and the clock pins of the clock gates 35% lighter, so every stage of the tree is faster early than late and the gap grows along each branch with the pin capacitance that its stages drive. Only 1.4 ps of it lies on the path common to every register at SS. The largest steps are at the leaf buffers in front of clock gates, whose late loads are 70 to 85% pin capacitance (5.9 and 6.2 ps each at SS), while a buffer whose load is mostly wire adds about 2 ps.

Within one analysis the registers spread by 36.8 ps (late) and 38.5 ps (early) at SS, and by 27.8 and 26.1 ps at FF. The check's figure adds the distance from the earliest register's early arrival to the earliest late arrival, 17.3 ps at SS and 7.9 ps at FF. A later tree must therefore keep the spread of its late arrivals to about 35 ps at SS and 28 ps at FF to meet the bounds of 52.7 and 36.0 ps, or keep its earliest registers off leaf buffers that drive mostly clock gate pins, since each such stage adds 4 to 6 ps of gap at SS.

Stage reserve
^^^^^^^^^^^^^

Each row of the stage report at 1 GHz keeps at least the smaller of +60 ps and its release 2.2 slack less 8 ps, and never less than +20 ps, so that a metal-only change on release 3.0 finds reserve in every stage and not only at the block's worst path. The repairs after the tree and on the global routes aim for +60 ps of setup, the largest floor. On the final layout of release 3.0 every row lies at or above its floor, and all but the lookup input registers (+277.3 ps) at or above their release 2.2 slack: the resolve side at +31.9 to +46.6 ps, the trainer at +83.3 ps, cycle 5 at +91.9 ps and the adder tree at +65.4 ps (``runs/stages_r36.txt``).

Slack of each risk and stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Worst setup slack at SS and hold slack at FF in mode ``func`` on the final layout of release 3.0 (run r36, ``runs/stages_r36.txt``), with the floor of each row at 1 GHz (see Stage reserve) and the slack of release 2.2 (run r32). Paths through a memory are estimates. Every row lies at or above its floor, and every row but the lookup input registers (cycle 0, +277.3 against +309.1 ps) at or above its release 2.2 slack.

.. list-table::
   :header-rows: 1

   * - Risk or stage
     - 1 GHz, setup SS (ps)
     - Floor (ps)
     - 2.2 at 1 GHz (ps)
     - Hold FF (ps)
     - 800 MHz, setup SS (ps)
   * - Risk: recency stack and its restore
     - +38.2
     - +22.3
     - +30.3
     - +29.8
     - +152.2
   * - Risk: tables into the adder tree
     - +65.4
     - +44.1
     - +52.1
     - +38.8
     - +315.4
   * - Risk: bank select in the RAM read cycle
     - +352.5
     - +60.0
     - +304.7
     - +88.0
     - +602.5
   * - Cycle 0: lookup input registers
     - +277.3
     - +60.0
     - +309.1
     - +23.0
     - +427.3
   * - Cycle 1: hash, recency stack, RAM inputs, indices
     - +137.0
     - +60.0
     - +113.1
     - +20.3
     - +387.0
   * - Cycle 2: RAM read, column and bank select, snapshot write
     - +179.6
     - +60.0
     - +130.3
     - +19.4
     - +429.6
   * - Cycle 3: transfer function, first adder levels
     - +98.4
     - +54.6
     - +62.6
     - +25.9
     - +348.4
   * - Cycle 4: rest of the adder tree
     - +65.4
     - +44.1
     - +52.1
     - +23.0
     - +315.4
   * - Cycle 5: threshold, prediction registers, history push
     - +91.9
     - +40.2
     - +48.2
     - +40.5
     - +341.9
   * - Prediction outputs
     - +222.6
     - +60.0
     - +171.7
     - +65.6
     - +348.6
   * - Squash of lookups in flight (live bits)
     - +46.6
     - +23.5
     - +31.5
     - +22.8
     - +160.6
   * - Snapshot read from res_tag
     - +31.9
     - +20.1
     - +28.1
     - +13.9
     - +145.9
   * - Repair cycle R: resolve pins to the record read
     - +38.2
     - +22.3
     - +30.3
     - +29.8
     - +152.2
   * - Repair cycle R: resolve pins to the snapshot read address
     - +31.9
     - +20.0
     - +27.9
     - +13.9
     - +145.9
   * - Repair cycle R+1: record read to history, stack and counters
     - +91.9
     - +40.2
     - +48.2
     - +26.3
     - +341.9
   * - Repair cycle R+1: snapshot read data to the recency stack
     - +605.9
     - +60.0
     - +564.4
     - +155.2
     - +855.9
   * - Trainer: record and history window read
     - +83.3
     - +35.6
     - +43.6
     - +36.5
     - +333.3
   * - Register port, cfg_clk to clk
     - +300.6
     - +60.0
     - +218.9
     - no hold check
     - +550.6
   * - Register port, clk to cfg_clk
     - +826.3
     - +60.0
     - +799.3
     - no hold check
     - +1076.3
   * - Scan chains (scan inputs)
     - +292.8
     - +60.0
     - +276.1
     - +13.9
     - +442.8
   * - CONTROL.PREDICT_DISABLE to prediction and history
     - +323.0
     - +60.0
     - +304.1
     - +36.3
     - +573.0
   * - Other paths
     - +31.9
     - +20.0
     - +27.9
     - -
     - +145.9

Release 3.0.1
~~~~~~~~~~~~~

Release 3.0.1 changes no synthesized RTL, so the netlist and the layout are those of release 3.0. It adds a simulation-only model of the synchronizer wrapper, ``models/bpu_sync_settle.v``, which the testbench's register-port runs use in place of ``rtl/bpu_sync.v`` and synthesis never reads. Sign-off's rules allow no system task in the RTL, so the model is a file of its own rather than a part of the wrapper. With ``+sync_settle=SEED``, a first stage whose input changed within 5 ps before a clock edge keeps its old value on about half such edges, so the new value reaches the output one cycle later, as a metastable first stage can. The reason for the change is that the register port had never been run with a ``cfg_clk`` edge near a ``clk`` edge nor with a synchronizer that settles a cycle late.

Release 4.0
~~~~~~~~~~~

Release 4.0 adds a third speed grade. The block is built once, to the constraints of 0.909 ns, and the same layout is signed off three times: as level ``bpu_1100`` with ``clk`` at 0.909 ns, as ``bpu_1000`` at 1.0 ns and as ``bpu`` at 1.25 ns. The corners, derates, uncertainty, function, ID (0x42505503), six-cycle latency, outline, pins, LEF abstract and testbench are those of release 3.0.1. The budgets keep their shares of the period (Speed grades, Budgets): at 0.909 ns the lookup input delay is 363.6 ps, the resolve input delay 494.5 ps, the prediction output delay 450.9 ps and the scan ports of ``clk`` 363.6 ps, and the crossings and resets are bounded by 909 ps. The memories' planned power scales to 2.75 mW for each 256x64 RAM and 1.1 mW for each 64x64 register file. The RTL, the reference model and the testbench are those of release 3.0.1.

Release 4.0 changes no RTL. It builds the RTL of release 3.0.1 to the constraints of 0.909 ns, with the floorplan, pins, outline and clock insertion windows of release 3.0, and its layout is signed off at three grades. No stage boundary moved, since every row of the stage report met its floor with the cells, flavours and tree of the layout.

Release 4.0 changes the stage in three ways (Speed grades, Threshold flavours). Its margin is 30 ps, the floor of the 1.1 GHz grade and about 10 ps for the extraction. A first step takes the hold buffers on the worst path of every endpoint under the margin to SLVT, whatever their hold slack, and the ECO stage then gives back the hold with whole buffers. Registers have a hold guard of 10 ps, since a flip-flop's flavour moves only its clock to output.

The gap
^^^^^^^

The final layout of release 3.0 (DEF SHA-256 e1d4c69d...) timed at 0.909 ns with sign-off's extraction gave -25.6 ps of setup at SS, with 22 of 28,591 endpoints failing, and +13.9 ps of hold at FF (run r39). An internal path loses 91 ps against 1 GHz, and a path from the resolve pins 41.5 ps. Twelve rows lay under the floor:

.. list-table:: Rows under +20 ps at 0.909 ns on the layout of release 3.0, run r39
   :header-rows: 1

   * - Row
     - Slack at SS
     - Worst path
   * - Cycle 4, the rest of the adder tree
     - -25.6 ps
     - ``u_sum.partial[12]`` to ``u_sum.sum[11]``
   * - Other paths (event counter carry)
     - -12.3 ps
     - ``u_regs.counter[3].count[3]`` to ``count[31]``
   * - Resolve pins to the snapshot read address
     - -9.6 ps (estimate)
     - ``res_tag[3]`` to ``u_snapshot.u_rf_0.u_rf/raddr_in[3]``
   * - Trainer, record and history window read
     - -7.7 ps
     - ``u_record.retire_pointer[2]`` to ``u_trainer.history_0[31]``
   * - Resolve pins to the record read, and the recency stack's restore
     - -3.3 ps
     - ``res_tag[0]`` to ``u_record.restore_fields[0]``
   * - Cycle 5 and the R + 1 reload
     - +0.9 ps
     - ``u_record.restore_fields[3]`` to ``u_history.path[16]``
   * - Squash of the lookups in flight
     - +5.1 ps
     - ``res_tag[1]`` to ``u_lookup.live_3``
   * - Cycle 3, the transfer function and first adder levels
     - +7.4 ps
     - ``small_table[14].u_small.weight[5]`` to ``u_sum.partial[47]``

Cycle 1 had +46.0 ps and cycle 2 +88.6 ps. The plan's figures, derived from run r36 by arithmetic, agree with these row by row (``runs/stages_r39.txt``).

Measures
^^^^^^^^

The measures were taken in the order of the plan, each on a whole layout timed with sign-off's extraction, and each trial is recorded in ``runs/r39.rst``.

.. list-table:: Setup at SS at 0.909 ns of each row of the stage report (ps), sign-off's extraction
   :header-rows: 1

   * - Row
     - Layout of 3.0 (r39)
     - Built to 0.909 ns (r40)
     - Flavour margin 30 ps (r41)
     - Hold chains in SLVT (r42)
     - Final (r45, r47)
   * - risk: recency stack and its restore
     - -3.3
     - +23.5
     - +32.4
     - +33.0
     - +29.3
   * - risk: tables into the adder tree
     - -25.6
     - +37.4
     - +37.4
     - +37.4
     - +30.6
   * - risk: bank select in the RAM read cycle
     - +261.5
     - +217.1
     - +217.1
     - +217.1
     - +209.8
   * - cycle 0: lookup input registers
     - +222.7
     - +201.3
     - +201.3
     - +201.8
     - +207.0
   * - cycle 1: hash, recency stack, RAM inputs, indices
     - +46.0
     - +86.9
     - +86.9
     - +86.9
     - +90.0
   * - cycle 2: RAM read, column and bank select, snapshot write
     - +88.6
     - +120.2
     - +120.2
     - +120.2
     - +112.8
   * - cycle 3: transfer function, first adder levels
     - +7.4
     - +49.2
     - +49.2
     - +49.3
     - +73.7
   * - cycle 4: rest of the adder tree
     - -25.6
     - +37.4
     - +37.4
     - +37.4
     - +30.6
   * - cycle 5: threshold, prediction registers, history push
     - +0.9
     - +30.0
     - +39.9
     - +39.9
     - +43.6
   * - prediction outputs
     - +176.7
     - +167.9
     - +167.9
     - +167.3
     - +160.6
   * - squash of lookups in flight (live bits)
     - +5.1
     - +22.2
     - +30.5
     - +31.0
     - +28.3
   * - snapshot read from res_tag
     - -9.6
     - +15.9
     - +15.9
     - +35.5
     - +29.9
   * - repair cycle R: resolve pins to the record read
     - -3.3
     - +23.5
     - +32.4
     - +33.0
     - +29.3
   * - repair cycle R: resolve pins to the snapshot read address
     - -9.6
     - +8.5
     - +8.5
     - +35.5
     - +27.9
   * - repair cycle R+1: record read to history, stack and counters
     - +0.9
     - +30.0
     - +39.9
     - +39.9
     - +43.6
   * - repair cycle R+1: snapshot read data to the recency stack
     - +514.9
     - +486.3
     - +486.3
     - +486.6
     - +487.8
   * - trainer: record and history window read
     - -7.7
     - +29.7
     - +42.6
     - +42.6
     - +40.7
   * - register port, cfg_clk to clk
     - +209.6
     - +220.1
     - +220.1
     - +220.2
     - +231.3
   * - register port, clk to cfg_clk
     - +735.3
     - +713.4
     - +713.4
     - +713.4
     - +713.5
   * - scan chains (scan inputs)
     - +238.2
     - +240.3
     - +240.3
     - +240.9
     - +232.1
   * - CONTROL.PREDICT_DISABLE to prediction and history
     - +232.0
     - +366.7
     - +366.7
     - +366.5
     - +368.9
   * - other paths
     - -12.3
     - +8.5
     - +8.5
     - +33.5
     - +27.9

Built to 0.909 ns (run r40). Synthesis, the repairs after placement, after the tree and on the global routes, and the flavour stage aim at the shorter period. This alone closed the lookup pipeline and the trainer: cycle 4 rose from -25.6 to +37.4 ps, cycle 3 from +7.4 to +49.2 ps and the trainer from -7.7 to +29.7 ps. Its cost was 254 logic cells in SLVT (0.46%) and a hold at FF of +5.8 ps, against +13.9 ps.

Flavour margin (run r41). The flavour stage's margin rose from 20 to 30 ps, the floor and about 10 ps for the difference between the flow's extraction and sign-off's. Cycle 5 gained 9.9 ps, the trainer 12.9 ps, the record read 8.9 ps and the squash 8.3 ps, for 185 more cells in SLVT (0.80% in all) and 1.7 ps of hold.

Hold chains in SLVT (run r42). The snapshot read stayed at +8.5 ps, because the hold buffers on its path were guarded from a flavour change (see The snapshot register file). The flavour stage now takes those buffers to SLVT first, and the ECO stage restores the hold with whole buffers: the snapshot read address rose to +35.5 ps and every row to at least +31.0 ps, for 56 buffers in SLVT (0.92% in all) and a hold of +3.1 ps at FF. At 1.0 ns this layout met every floor of release 3.0 and drew 10.107 mW of standard-cell power, 1.6% more than release 3.0.

Clock tree and register guard (runs r43 to r45). The tree's trims (Clock tree) moved the input budgets at SS by a few ps and left the squash at +19.8 ps (run r44). Its capture flip-flops, held in RVT by the flavour stage's hold guard, now go to LVT, and the final layout keeps every row at +27.9 ps or more, with a hold of +9.0 ps at FF and 0.53% of its cells in SLVT (302 cells, by the SLVT check on the final netlist).

The placement of the adder tree's last levels, the trainer's window read and the resolve side by their data flow, the split of the ``res_tag`` fanout by destination and a stage boundary moved inside the lookup pipeline were held in reserve and not used, since every row met its floor without them. No register's clock was moved for useful skew, and the RTL is that of release 3.0.1.

The snapshot register file
^^^^^^^^^^^^^^^^^^^^^^^^^^

The resolve pins reach the read enable and address of ``u_snapshot.u_rf_0`` in cycle R, with a minimum input delay of 0 and the register file's hold time of 50 ps, so every bit carries a chain of hold buffers. On the layout built to 0.909 ns (run r40) the read enable and address bit 0 set the setup (+8.5 and +15.9 ps at SS, with +16.9 ps of hold at FF) and address bits 3 to 5 set the hold (+5.8 to +8.9 ps at FF, with about +60 ps of setup). A later clock on the register file would have moved every bit at once. The read enable's path was an input buffer, two inverters and eight ``BUFx2`` hold buffers in RVT of 28 ps each at SS, 230 ps of its 292 ps. A ``BUFx2`` takes 26.6 ps at SS and 11.8 ps at FF in RVT, 19.9 and 10.0 ps in LVT and 16.3 and 9.0 ps in SLVT (Liberty, a chain of three with a 0.6 fF load), so a hold chain in SLVT keeps 0.55 ps of hold at FF for each ps of setup at SS, against 0.44 in RVT. The flavour stage therefore takes the hold buffers on the failing paths to SLVT, and the ECO stage adds whole buffers where the hold then falls under its margin of 5 ps. The hold-bound bits keep their RVT chains and their setup room. The register file's tap stays where the tree stage sets it, within its window. Every figure through the register file rests on its typical-only timing view and is an estimate.

Clock tree trials
^^^^^^^^^^^^^^^^^

The tree stage of release 3.0 on the layout built to 0.909 ns gave a register skew of 59.6 ps at SS, 43.9 ps at TT and 37.8 ps at FF (run r40). The tree builder balances the branches behind gates coarsely: the outputs of the small tables' gates alone spread by 18 ps, the earliest registers were rows of small tables behind a row gate on a leaf that drives row gates, and the latest were history slots behind gates on leaves that drive only gates. Two steps trim the tree's tails by size (Clock tree).

On the layout built to 0.909 ns the first step, in the tree stage, resized 192 cells, and the skew fell to 55.4, 36.6 and 30.7 ps (run r43).

Two other trims were built and dropped (``runs/r39.rst``): larger trunk buffers lowered insertion by 13 ps but made a late group and a ``cfg_clk`` skew of 5.9 ps, and a trim that counted the load on each cell's driver moved the snapshot register file's tap and failed hold.

Release 4.0.1
~~~~~~~~~~~~~

Release 4.0.1 hands the layout of release 4.0 to chip integration and test. It changes no synthesized RTL, so the netlist and the layout are those of release 4.0. Sign-off had timed modes ``func`` and ``shift`` only, so the stuck-at capture cycle and ``scan_en`` itself, which switches between shift and capture, were timed in no mode, and the flow, which reads the functional constraints, never gave ``scan_en`` an input delay or a hold repair. Every level gains mode ``capture`` (Clocks and modes, Timing exceptions), with its clocks in the locked limits, its crossing entries for both resets and its port budgets. The hand-off views take the third mode (Braniewo BPU integration notes, Hand-off views). The testbench of release 4.0.1 is described in the Braniewo BPU testbench.

On the layout of release 4.0 the ``scan_en`` paths give +3,542.9 ps of setup at SS and +9.9 ps of hold at FF at each level (run r49), so no metal-only change was needed and no requirement was placed on the test program's ``scan_en`` timing. The figures were recorded again at the three levels in run r50, and the release run r51 signs off the three levels from a clean checkout of the release commit.
