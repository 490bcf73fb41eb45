Braniewo BPU interface
======================

The block predicts the direction of conditional branches for one core. The fetch unit presents one lookup per ``clk`` cycle and receives its prediction exactly six cycles later. The branch unit later resolves each predicted branch, which repairs the speculative history on a mispredict and trains the weights. A register port on its own clock gives access to the control, threshold, identification and event-counter registers. This document gives everything that is visible at the ports, and it is the reference from which the testbench and the reference model are written. It describes release 4.0.1, the released design: one layout signed off at three speed grades, ``clk`` at 0.909 ns (1.1 GHz), 1.0 ns (1 GHz) and 1.25 ns (800 MHz), whose ID reads 0x42505503 (revision 3). Release 4.0.1 hands the layout of release 4.0 to chip integration and test, and adds the timing of the capture cycle in test mode (Modes). Nothing changes at the pins, cycle for cycle. The grades differ only in the ``clk`` period and the port timing that follows it.

Release 2.2 added CONTROL bit 2, TRAIN_MISPREDICT_ONLY, to the function of releases 1.1 to 2.1 and raised the revision. Releases 1.1 to 2.1 read 0x42505502 in ID and 0 in CONTROL bit 2, and ignore a write to that bit. The revision in ID counts changes of function. Release 1.2, a new layout of the same design, has none, and neither have release 2.0, which is one layout signed off at two speed grades, ``clk`` at 1.0 ns (1 GHz) and at 1.25 ns (800 MHz), nor release 2.1, which adds spare cells to that layout. Releases 3.0, 3.0.1 and 4.0 have the function of release 2.2, and release 4.0 is the first signed off at 1.1 GHz. Release 1.0 differs from release 1.1 only in the ID register and in CONTROL bit 1, as the register table states.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Predictor clock, 0.909 ns at 1.1 GHz, 1.0 ns at 1 GHz or 1.25 ns at 800 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk`` domain, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register-port clock, 10 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``cfg_clk`` domain, active low
   * - ``lkp_valid``
     - in
     - 1
     - ``clk``
     - A lookup is presented in this cycle
   * - ``lkp_pc``
     - in
     - 48
     - ``clk``
     - Branch address
   * - ``lkp_type``
     - in
     - 2
     - ``clk``
     - Bit 0 is set for a backward branch (target below the branch). Bit 1 is set for a branch that compares against zero, as predecoded
   * - ``lkp_tag``
     - in
     - 6
     - ``clk``
     - Tag of the lookup, allocated by the fetch unit
   * - ``res_valid``
     - in
     - 1
     - ``clk``
     - A resolve is presented in this cycle
   * - ``res_tag``
     - in
     - 6
     - ``clk``
     - Tag of the resolved branch
   * - ``res_taken``
     - in
     - 1
     - ``clk``
     - Actual direction
   * - ``res_mispredict``
     - in
     - 1
     - ``clk``
     - The branch was mispredicted and fetch is being redirected
   * - ``prd_valid``
     - out
     - 1
     - ``clk``
     - A prediction is delivered in this cycle
   * - ``prd_taken``
     - out
     - 1
     - ``clk``
     - Predicted direction, 0 while prediction is disabled
   * - ``prd_conf``
     - out
     - 10
     - ``clk``
     - Confidence, the magnitude of the perceptron sum saturated to 1023
   * - ``prd_tag``
     - out
     - 6
     - ``clk``
     - Tag of the lookup
   * - ``cfg_req``
     - in
     - 1
     - ``cfg_clk``
     - Register request
   * - ``cfg_we``
     - in
     - 1
     - ``cfg_clk``
     - Write when high, read when low
   * - ``cfg_addr``
     - in
     - 8
     - ``cfg_clk``
     - Register address
   * - ``cfg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``cfg_ack``
     - out
     - 1
     - ``cfg_clk``
     - One-cycle acknowledge of a request
   * - ``cfg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid with ``cfg_ack`` and held until the next acknowledge
   * - ``scan_en``
     - in
     - 1
     - ``clk`` and ``cfg_clk`` in mode ``capture``, else static
     - Scan shift enable, 0 in functional mode and 1 in mode ``shift``. In mode ``capture`` it switches between shift and capture cycles, with an input delay of 0 to 2.5 ns against each clock
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, 0 in functional mode. Bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 9
     - ``clk`` (bits 0 to 7), ``cfg_clk`` (bit 8)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 9
     - ``clk`` (bits 0 to 7), ``cfg_clk`` (bit 8)
     - Scan chain outputs

Every output is driven by a register, except ``scan_out``, which passes the last flip-flop of each chain through an AND with ``scan_en``. Outputs are 0 while their domain is in reset. In functional mode ``scan_en`` and ``test_mode`` are held at 0, ``scan_in`` is ignored and ``scan_out`` is 0.

Port timing
-----------

The ``clk`` budgets of mode ``func`` are shares of the period, and the table gives them at each speed grade. Input and output delays count from the clock arrival at a register of the block near the mean of its clock tree. The minimum input and output delays are 0 at every port, the resolve inputs included, so the block needs no minimum delay from the chip on any input.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Share of the ``clk`` period
     - 1.1 GHz (0.909 ns)
     - 1 GHz (1.0 ns)
     - 800 MHz (1.25 ns)
   * - ``lkp_*``
     - ``clk``
     - 40%
     - 363.6 ps input delay
     - 400 ps input delay
     - 500 ps input delay
   * - ``res_*``
     - ``clk``
     - 54.4%
     - 494.5 ps input delay
     - 544 ps input delay
     - 680 ps input delay
   * - ``prd_*``
     - ``clk``
     - 49.6%
     - 450.9 ps output delay
     - 496 ps output delay
     - 620 ps output delay
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in mode ``func``
     - ``clk``
     - 40%
     - 363.6 ps in and out
     - 400 ps in and out
     - 500 ps in and out
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous
     - 100%
     - 909 ps from the pin to the synchronizer
     - 1,000 ps from the pin to the synchronizer
     - 1,250 ps from the pin to the synchronizer
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata`` in, ``cfg_ack``, ``cfg_rdata`` out
     - ``cfg_clk``
     -
     - 4 ns
     - 4 ns
     - 4 ns

In modes ``shift`` and ``capture`` both clocks run at 10 ns at every grade, and the scan ports take 2.5 ns at each end. In mode ``capture`` ``scan_en`` takes 2.5 ns as well, as an input delay from 0 to 2.5 ns against ``clk`` and against ``cfg_clk``, counted like the other budgets from the clock's arrival at a register near the mean of its tree. The other ports keep in both test modes the budgets of the 800 MHz grade (500 ps for ``lkp_*``, 680 ps for ``res_*``, 620 ps for ``prd_*``) and 4 ns on the register port, and the resets are held steady by the tester.

At 1 GHz the branch unit must deliver a resolve by 544 ps after the ``clk`` edge, 136 ps earlier than at 800 MHz. This is a requirement on the branch unit, because at 680 ps the block's repair cycle cannot close. In cycle *R* the resolve pins drive the record read, the squash of the lookups in flight and the snapshot read address, and with the resolve inputs at 680 ps no choice of cell flavours, clock skew or placement closes that cycle at 1.0 ns (Braniewo BPU design specification, Speed grades). A chip whose branch unit cannot deliver a resolve by 544 ps runs the block at the 800 MHz grade. At 1.1 GHz the branch unit must deliver a resolve by 494.5 ps after the edge, the same 54.4% of the period, and a chip whose branch unit cannot do so runs the block at a slower grade.

Lookup and prediction
---------------------

A lookup is presented by holding ``lkp_valid`` high for one ``clk`` cycle together with ``lkp_pc``, ``lkp_type`` and ``lkp_tag``. The block accepts a lookup in every cycle in which it is out of reset and never stalls. A lookup sampled at the rising edge that ends cycle *c* gives its prediction in cycle *c* + 6: ``prd_valid`` is high for that one cycle with ``prd_taken``, ``prd_conf`` and ``prd_tag`` (equal to ``lkp_tag``). In a cycle without a prediction, ``prd_valid``, ``prd_taken``, ``prd_conf`` and ``prd_tag`` are all 0.

``prd_taken`` is 1 when the perceptron sum is zero or positive and prediction is enabled. ``prd_conf`` is the magnitude of the sum, saturated to 1023. The design specification gives the sum. A prediction is delivered for every accepted lookup, including one that a repair squashed (see below), because the latency is fixed.

Prediction disable
------------------

CONTROL.PREDICT_DISABLE lets the core be brought up with every conditional branch predicted not taken. It applies to a lookup sampled at the end of cycle *c* when it is 1 in cycle *c* + 5, the cycle in which the prediction is formed. A write performed in cycle *W* therefore first applies to the lookup sampled at the end of cycle *W* - 4, whose prediction is delivered in cycle *W* + 2.

While it applies, ``prd_taken`` is 0, and ``prd_valid``, ``prd_tag`` and ``prd_conf`` are as they would be without it, so the confidence still shows the magnitude of the sum. The speculative global history records the delivered direction, not taken, for the branch. The path history, the recency stack, the loop and backward-branch counters and the branch record are unchanged by the bit, and so is the low-confidence flag, which compares ``prd_conf`` with THRESHOLD.

The branch unit reports ``res_mispredict`` against the delivered direction, and training and repair follow it as described below. A branch that is actually taken therefore resolves as mispredicted while the bit applies, repairs the history with ``res_taken`` and trains toward taken. A branch that is not taken trains only when its prediction had low confidence, even where the sum favoured taken. Because the history holds the direction that the core fetched for every branch, with or without the bit, an accepted mispredicting resolve restores it to the path that the core fetches after the redirect, with the resolved branch's direction corrected, as it does with prediction enabled. Older branches keep their delivered directions until their own resolves. Software that must keep the weights while prediction is disabled also clears TRAIN_ENABLE.

Resolve
-------

The branch unit presents a resolve by holding ``res_valid`` high for one cycle with ``res_tag``, ``res_taken`` and ``res_mispredict``. A resolve is accepted when the tag's prediction has been registered (its *predicted* state is set) and the tag has not been resolved since. Any other resolve is ignored and has no effect.

An accepted resolve with ``res_mispredict`` high, or of a branch whose prediction had low confidence (``prd_conf`` below the THRESHOLD register at the time of the prediction), schedules a training update toward ``res_taken``, unless CONTROL.TRAIN_ENABLE is 0. A prediction formed while CONTROL.TRAIN_MISPREDICT_ONLY applies never counts as low confidence (see Training on mispredicts only).

An accepted resolve with ``res_mispredict`` high in cycle *R* starts a repair:

* At the end of cycle *R* every tag younger than the resolved one loses its predicted, resolved and pending state, so later resolves of those tags are ignored and their updates are never trained.
* Every lookup sampled at the end of cycle *R* or earlier whose prediction is still in the pipeline is squashed. Its changes at the end of cycle *R* itself still take place, and the younger-tag clear wins over a predicted state that it sets there. After the end of cycle *R* it still gives its prediction but changes no history, recency stack, counter or tag state.
* At the end of cycle *R* + 1 the global and path history, the recency stack and the loop and backward-branch counters are restored to their values just after the resolved branch's own lookup, with the branch's direction in the history corrected to ``res_taken``.
* The first lookup presented in cycle *R* + 1 is hashed with the repaired state.

Training on mispredicts only
----------------------------

CONTROL.TRAIN_MISPREDICT_ONLY lets software keep the weights of branches that are already predicted correctly, and cut the training writes that share the memories' single ports with lookups. While it applies, a correctly predicted branch is not trained even when its prediction had low confidence. A mispredicting resolve trains as before.

The bit acts on the prediction, as PREDICT_DISABLE does. The block keeps a low-confidence flag for every prediction in the branch's record, and the bit clears that flag for a prediction formed while it is 1. It applies to a lookup sampled at the end of cycle *c* when it is 1 in cycle *c* + 5. A write performed in cycle *W* therefore first applies to the lookup sampled at the end of cycle *W* - 4, and not to the one sampled at the end of *W* - 5. The resolve finds the flag as the prediction left it. A prediction formed before the write keeps its flag and trains on it, even when it resolves after the write, and a prediction formed while the bit was 1 does not train on low confidence after the bit is cleared.

TRAIN_ENABLE is still taken at the resolve, so the two bits combine as follows for an accepted resolve.

.. list-table::
   :header-rows: 1

   * - TRAIN_ENABLE at the resolve
     - TRAIN_MISPREDICT_ONLY at the prediction
     - Mispredicting resolve
     - Correct resolve of a prediction with low confidence
   * - 0
     - 0 or 1
     - Not trained
     - Not trained
   * - 1
     - 0
     - Trained
     - Trained
   * - 1
     - 1
     - Trained
     - Not trained

PREDICT_DISABLE does not change these rules. Because ``res_mispredict`` is reported against the delivered direction, a taken branch whose prediction was disabled resolves as mispredicted and trains toward taken with either value of TRAIN_MISPREDICT_ONLY, and a branch that is not taken resolves as correct and follows the last column.

The event counters keep their definitions and count what takes place. While the bit applies only mispredicting resolves schedule updates, so TRAINED, DROPPED, LARGE_WRITES_0 to LARGE_WRITES_3 and LARGE_SKIPPED grow more slowly. LOOKUPS and REPAIRS do not depend on the bit. A reset of the ``clk`` domain clears the bit with the other CONTROL bits, so the predictions formed after the reset keep their flags until the bit is written again.

Interface rules
---------------

The fetch unit and the branch unit keep to these rules. The testbench asserts each of them on its own models of the two units. The block's behaviour outside them is given where it is defined, and is otherwise not specified.

1. After a reset of the ``clk`` domain, the first lookup carries tag 0, and every later lookup carries the tag after the previous lookup's, in ring order (ascending modulo 64), except after a repair.
2. After a mispredicting resolve of tag *A* in cycle *R*, the fetch unit presents only corrected-path lookups from cycle *R* + 1 on, and the first of them carries tag *A* + 1.
3. The fetch unit never allocates the tag of a branch that is unresolved. A branch squashed by a repair counts as resolved at that repair. A tag is reused only from the cycle after its resolve.
4. A branch that is not squashed is resolved exactly once, and only after its prediction has been delivered (in cycle *c* + 6 or later for a lookup sampled in cycle *c*). A squashed branch may receive one resolve within rule 5, which the block ignores.
5. A resolve of a branch that a repair in cycle *R* has squashed arrives no later than cycle *R* + 5. From cycle *R* + 6 on the tag may be predicted again for a new branch, and a late resolve would be taken as that branch's.
6. A reset of the ``clk`` domain ends every branch presented before it. Such branches count as resolved at the reset, and the branch unit presents no resolve of them from the first edge that samples ``rst_n`` low.

Rules 1 to 3 bound the lookups that can follow an unresolved branch to 63, which keeps the history windows that a repair or a training reads intact. Rule 3 also makes the set of tags younger than a resolved tag unambiguous: they are the tags after it in ring order up to the newest allocated tag.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - A lookup and a training access on one large table
     - The lookup wins. A training read or write of a large table takes only a cycle in which no valid lookup is in its cycle 1. A lookup that reads a row between a training read and the matching write sees the old weights.
   * - A small-table read by a lookup and a training write of the same entry in one cycle
     - The read returns the old weight.
   * - A resolve and a lookup reusing its tag in the same cycle
     - Outside rule 3. The block applies the resolve first and the reuse then clears the tag's state, so no update is trained.
   * - A repair and the lookups in flight
     - Lookups sampled in cycle *R* or earlier are squashed as described above; their predictions are still delivered.
   * - Mispredicting resolves in consecutive cycles, older first
     - The younger tag lost its predicted state at the end of the older one's cycle, so its resolve is ignored.
   * - Mispredicting resolves in consecutive cycles, younger first
     - Both are accepted. The younger one's repair is applied at the end of *R* + 1 and the older one's at the end of *R* + 2, which wins.
   * - A register write and the predictions in flight
     - A THRESHOLD write performed in ``clk`` cycle *W* applies to every prediction delivered in cycle *W* + 2 or later. So do the PREDICT_DISABLE and TRAIN_MISPREDICT_ONLY bits of a CONTROL write, whose first affected lookup is the one sampled at the end of cycle *W* - 4. The TRAIN_ENABLE bit of a CONTROL write applies to resolves presented in cycle *W* + 1 or later.
   * - A snapshot read by a resolve and a snapshot write by a lookup of the same tag
     - Cannot meet under rules 3 and 4. A read in the cycle of the write returns the old snapshot.
   * - A pending update and a lookup that reuses its tag
     - The update is dropped. Writes of an update that has started but not completed are cancelled from the cycle in which the reusing lookup is in its cycle 1.

Register port
-------------

The register port is a request and acknowledge interface on ``cfg_clk``. The master raises ``cfg_req`` with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four until it samples ``cfg_ack`` high. In the cycle after ``cfg_ack``, ``cfg_req`` is low or carries a new request. The request sampled at the end of the ``cfg_ack`` cycle is still the old one, and the block never takes it as new, even where a ``clk`` reset has already ended the acknowledge. ``cfg_ack`` is high for exactly one ``cfg_clk`` cycle, and ``cfg_rdata`` is valid in that cycle and holds its value until the next acknowledge. For a write, ``cfg_rdata`` returns the register's value before the write.

The request is captured in ``cfg_clk`` registers and passed to the ``clk`` domain through a two-flop synchronizer. The ``clk`` domain performs the access in the first cycle *W* in which its synchronized request is high and its acknowledge is low, and raises its acknowledge at the end of *W*. The acknowledge returns through a two-flop synchronizer in the ``cfg_clk`` domain, which then registers ``cfg_ack`` and ``cfg_rdata``. The ``clk`` domain drops its acknowledge once the synchronized request has fallen, and the ``cfg_clk`` side accepts a new request only once the synchronized acknowledge has fallen. A transfer therefore takes about three ``cfg_clk`` cycles plus three ``clk`` cycles from ``cfg_req`` to ``cfg_ack``.

The two clocks are asynchronous, so a synchronizer may take a request whose capture falls close to a ``clk`` edge one edge later. *W* is therefore not fixed by the ``cfg_clk`` edge that captured the request, and every outcome given relative to *W* moves with it. Likewise the acknowledge may reach the ``cfg_clk`` domain one edge later, which delays ``cfg_ack`` by one ``cfg_clk`` cycle. The order of a register access against the lookups and resolves around it is free within that cycle.

Outside the resets, ``cfg_clk`` may stop while no request is outstanding, that is, from the edge at which the master samples ``cfg_ack`` high until it raises ``cfg_req`` again. Lookups, resolves, predictions and training need no ``cfg_clk`` edge.

Registers
---------

Addresses are word addresses. Reads of an unlisted address return 0 and writes to it are ignored. A write to a counter sets it; a write in the cycle of an increment wins.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - 0x42505503
     - Identification. Bits 7:0 are the block's revision, 0x03 in release 2.2 (0x42505502 in releases 1.1 to 2.1, 0x42505501 in release 1.0)
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - Bit 0 TRAIN_ENABLE. Bit 1 PREDICT_DISABLE (from release 1.1, in release 1.0 it reads 0 and a write to it is ignored). Bit 2 TRAIN_MISPREDICT_ONLY (from release 2.2, in earlier releases it reads 0 and a write to it is ignored). Other bits read 0
   * - 0x02
     - THRESHOLD
     - RW
     - 0x00000018
     - Bits 9:0, the confidence below which a correctly predicted branch is still trained while TRAIN_MISPREDICT_ONLY is 0. Other bits read 0
   * - 0x03
     - CONFIG
     - RO
     - see contents
     - Bits 4:0 the number of small tables, bits 11:8 the lookup latency (6)
   * - 0x10
     - LOOKUPS
     - RW
     - 0
     - Accepted lookups
   * - 0x11
     - REPAIRS
     - RW
     - 0
     - Accepted mispredicting resolves
   * - 0x12
     - TRAINED
     - RW
     - 0
     - Updates taken by the trainer
   * - 0x13
     - DROPPED
     - RW
     - 0
     - Pending updates dropped because their tag was reused before the trainer took them
   * - 0x14 to 0x17
     - LARGE_WRITES_0 to LARGE_WRITES_3
     - RW
     - 0
     - Completed training writes of large table 0 to 3
   * - 0x18
     - LARGE_SKIPPED
     - RW
     - 0
     - Updates whose large-table entries were not queued because the queues were full

Counters are 32 bits wide and wrap. Each event is counted at the end of the cycle after the one in which it occurs, so a read performed in that following cycle does not yet include it. LOOKUPS counts every accepted lookup in its cycle 1, REPAIRS every accepted mispredicting resolve, TRAINED every update that the trainer starts, DROPPED every pending update lost at a reuse before the trainer started it, LARGE_WRITES_T every row write of table T by the trainer, and LARGE_SKIPPED every update, not cancelled by a reuse of its tag, that found the large-table queues full.

Resets
------

Each reset is asserted and released through a two-flop synchronizer in its own domain, so every register of the domain sees both edges at one timed clock edge. In test mode the synchronizers are bypassed.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 260 ``clk`` cycles
     - Clears the predictor state, the pipeline, the tag states, the trainer and its queues, and the handshake of the ``clk`` side of the register port, and loads the registers' reset values. The read data held for the ``cfg_clk`` side is kept. While it is held, a row counter writes zero weights into every SRAM row, small-table entry and history-buffer entry, which takes 256 cycles. A register request waiting in the ``cfg_clk`` domain is served once ``clk`` is out of reset. If the reset takes effect after the acknowledge has entered the ``cfg_clk`` synchronizer, the transfer completes with the data read before the reset, and a register that it wrote then holds its reset value. Otherwise the access is performed again after the reset, so the acknowledge always follows a complete access. The boundary between the two outcomes is asynchronous.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - Clears the ``cfg_clk`` side of the register port and drops a captured request. A request that the ``clk`` side's synchronizer had not sampled before it fell is never performed. One that it had sampled may still be performed once, without an acknowledge, and stands. Where the request falls close to the ``clk`` edge that first samples it, for example edge 3 of a ``rst_n`` release for a request that waited through it, either outcome can occur. The ``clk`` side drops its acknowledge when it sees the request fall, and the ``cfg_clk`` side accepts no new request until that acknowledge has fallen. Both clocks must run during either reset.

``rst_n`` is sampled at each rising edge of ``clk``. Counting as edge 1 the first edge that samples it low, every register of the domain takes its reset value at edge 3 and at each later edge of the reset, and the outputs are 0 from edge 3 until the first prediction after the release. Lookups sampled at edge -2 or later deliver no prediction, and the effects of resolves and register accesses sampled up to edge 2 are overwritten at edge 3. Counting as edge 1 the first edge that samples ``rst_n`` high again, the block is out of reset after edge 2, and the first lookup, resolve and register access that it accepts are those sampled at edge 3. A register request waiting in the ``cfg_clk`` domain is sampled by the ``clk`` side's synchronizer at edge 3 and performed in the cycle that ends at edge 5. A request captured close to edge 3 may be sampled at edge 4 instead and performed in the cycle that ends at edge 6. ``cfg_rst_n`` is sampled likewise on ``cfg_clk``, and the first request accepted is one sampled at the third edge after its release.

In a four-state simulation the walk's row counter starts unknown, because it is cleared only while the domain is out of reset. The testbench therefore holds ``rst_n`` high for at least three ``clk`` edges before the first reset.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``, 1.1 GHz
     - ``clk``, 1 GHz
     - ``clk``, 800 MHz
     - ``cfg_clk``
   * - ``func``
     - 0
     - 0
     - 0.909 ns
     - 1.0 ns
     - 1.25 ns
     - 10 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns
   * - ``capture``
     - Switches
     - 1
     - 10 ns
     - 10 ns
     - 10 ns
     - 10 ns

Scan is full, with eight chains on ``clk`` and one on ``cfg_clk``. The design specification gives the chains. Mode ``shift`` loads and unloads the chains with ``scan_en`` at 1. Mode ``capture`` is the stuck-at test cycle between two shifts: ``scan_en`` falls after the last shift edge, one capture edge loads every scan flop from its functional input, and ``scan_en`` rises again before the next shift edge. In both test modes ``test_mode`` is 1, which takes each reset around its synchronizer, and the tester holds ``rst_n`` and ``cfg_rst_n`` steady.

The two clocks stay asynchronous in test. Each domain is timed on its own, and the paths from ``cfg_clk`` registers into the ``clk`` domain (the register-port request, write enable, address and write data) keep their asynchronous bound and have no hold check. A capture cycle must therefore pulse only one of the two clocks, or mask the ``clk`` registers loaded from ``cfg_clk`` (``u_cfg_port.request``, ``hold_we``, ``hold_addr`` and ``hold_wdata`` feed the request synchronizer and the register write logic), because at the fast corner (run r47) the ``cfg_clk`` registers are clocked 130 to 163 ps before the ``clk`` registers and a shared capture edge would let those ``clk`` registers take the new value.
