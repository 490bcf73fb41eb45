Braniewo BPU integration notes
==============================

The Braniewo BPU is the conditional branch direction predictor of one core, a flat ASAP7 block with top module ``bpu``. One layout is signed off at three speed grades, ``clk`` at 0.909 ns (1.1 GHz, level ``bpu_1100``), at 1.0 ns (1 GHz, level ``bpu_1000``) and at 1.25 ns (800 MHz, level ``bpu``). It takes lookups from the fetch unit and resolves from the branch unit on its west edge, and gives its predictions to the fetch target queue on its east edge. A register port on its own clock and the test pins enter from the north. The outline is 2:1 with the long side from west to east. Port behaviour is given in the Braniewo BPU interface and is not repeated here.

These notes describe release 4.0.1, which hands the layout of release 4.0 (commit f217350, final DEF SHA-256 04b2a552...) to chip integration and test, with the test mode ``capture`` added to its constraints and views (Release 4.0.1). Its figures come from run r47, the recorded sign-off of the final layout at the three grades, and run r48, the release run of commit f217350 from a clean checkout, unless a figure names another run. The figures of mode ``capture`` come from run r49, the recorded figures from run r50, and the verdicts from run r51, the release run of commit 7c51832. Sections that give a figure of an earlier release say so, and such a figure was not measured again on release 4.0.

Releases
--------

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - What it is
   * - 1.0
     - aaa6a11
     - r15
     - The first layout, 800 MHz
   * - 1.1
     - 0b8a8cc
     - r17
     - Functional ECO on the routed block of 1.0: CONTROL.PREDICT_DISABLE and the revision in ID
   * - 1.2
     - 9043d9a
     - r21
     - Respin of the base layers with the function of 1.1
   * - 2.0
     - c880321
     - r26
     - The 1 GHz speed grade, one layout for both grades
   * - 2.1
     - 1cd3b28
     - r31
     - Respin of the base layers of 2.0 with spare cells
   * - 2.2
     - b9177cf
     - r34
     - Metal-only change on 2.1: CONTROL.TRAIN_MISPREDICT_ONLY, ID 0x42505503
   * - 3.0
     - 20722e0
     - r37
     - Respin of the base layers with the function of 2.2 and 21% less standard-cell power
   * - 3.0.1
     - bb58ba8
     - r38
     - The testbench of 3.0 with its surviving mutants killed and every check seen failing, the register port run near the ``clk`` edge, on the netlist and layout of 3.0
   * - 4.0
     - f217350
     - r48
     - The 1.1 GHz speed grade: one new layout, built to 0.909 ns, signed off at 1.1 GHz, 1 GHz and 800 MHz with the function, outline and pins of 3.0
   * - 4.0.1
     - 7c51832
     - r51
     - Hand-off of the layout of 4.0 with the test mode ``capture`` timed and handed off

Each release builds from its own commit with ``make signoff`` in a clean clone.

Release 4.0.1
-------------

Release 4.0.1 changes no synthesized RTL, and its netlist, layout, LEF abstract and timing models are those of release 4.0, so a chip of 4.0.1 is a chip of 4.0. It adds the test mode ``capture`` to the constraints of every grade, with ``scan_en`` timed against its budget, and hands off its standalone constraints with the views (Modes and scan, Hand-off views).

Mode ``capture`` passes at the three grades on the layout of release 4.0 without a change (run r49), with +9.9 ps of ``scan_en`` hold at FF, so no mask changes. The release run r51 signs off the three grades with the third mode from a clean checkout of the release commit.

Release 4.0 and its speed bins
------------------------------

Release 4.0 has the function of release 3.0 cycle for cycle at every pin, and ID stays 0x42505503, since the grade is a test result and not a function. The block is built again by the whole flow to ``clk`` at 0.909 ns, so every mask changes, front-end layers included. The outline, the 185 pins of the LEF abstract (183 signal pins and the supply pins ``VDD`` and ``VSS``) and their places, and the clock insertion windows are those of release 3.0, and the LEF abstract is byte for byte that of release 3.0, so a chip takes the new views without a change of floorplan. One mask set serves three bins: parts that pass at 0.909 ns run at 1.1 GHz, and the others at 1 GHz or at 800 MHz, with the budgets of Port timing at each.

At 1.1 GHz the branch unit must deliver a resolve by 494.5 ps after the ``clk`` edge, as it must by 544 ps at 1 GHz. A chip whose branch unit cannot do so runs the block at a slower bin.

.. list-table:: Release 4.0 (runs r46 and r47, repeated by the release run r48, which gave the drop at 1 GHz and 800 MHz) against release 3.0 (run r36)
   :header-rows: 1

   * - Figure
     - 4.0 at 1.1 GHz
     - 4.0 at 1 GHz
     - 3.0 at 1 GHz
     - 4.0 at 800 MHz
     - 3.0 at 800 MHz
   * - Setup, func, SS / TT / FF (ps)
     - +27.9 / +123.1 / +172.2
     - +69.4 / +164.6 / +213.7
     - +31.9 / +151.8 / +211.2
     - +183.4 / +278.6 / +327.7
     - +145.9 / +265.8 / +325.2
   * - Hold, func, FF / TT / SS (ps)
     - +9.0 / +24.2 / +35.1
     - +9.0 / +24.2 / +35.1
     - +13.9 / +25.3 / +40.5
     - +9.0 / +24.2 / +35.1
     - +13.9 / +25.3 / +40.5
   * - Least stage row at SS, against its floor
     - +27.9 ps (floor +20.0)
     - +69.4 ps (floor +20.0)
     - +31.9 ps (floor +20.0)
     - no floor
     - no floor
   * - Power over the workload's sustained window
     - 72.23 mW
     - 65.78 mW
     - 65.57 mW
     - 52.89 mW
     - 52.72 mW
   * - Standard cells, their wires and the clock tree
     - 11.166 mW
     - 10.154 mW (+2.1%)
     - 9.950 mW
     - 8.131 mW (+2.1%)
     - 7.967 mW
   * - Static drop, VDD / VSS
     - 2.09% / 1.71%
     - 1.91% / 1.56%
     - 1.90% / 1.56%
     - 1.53% / 1.25%
     - 1.53% / 1.25%

A metal-only change of the size of release 2.2 took 32 ps from the cycle-5 flag path and 49 ps from the CONTROL load path, more than the +20 ps that every stage keeps at 1.1 GHz. Such a change on release 4.0 may therefore move parts out of the 1.1 GHz bin until the next base layers, while the 1 GHz and 800 MHz bins keep the reserve of release 3.0. The input budgets at SS are taken from the register nearest the mean clock arrival, and about 1,000 registers lie within 0.5 ps of it, so any change of the layout can move the budgets at SS by a few ps either way (Braniewo BPU design review, Release 4.0, G2).

Release 3.0.1
-------------

Release 3.0.1 changes no mask. Its netlist, layout, GDS and hand-off views are those of release 3.0 (final DEF SHA-256 e1d4c69d8e47abf5...), so a chip of 3.0.1 is a chip of 3.0 and takes no new view. The release changes the testbench, the reference model, the simulation models of the memories and of the synchronizer wrapper, and the faults, and it explains the gap between the early and the late clock arrival at one pin (Clock insertion delay and skew). The interface now states that the cycle of a register access, ``cfg_ack``, a register request that waits through ``rst_n`` and the boundary of a ``cfg_rst_n`` clear may each move by one edge where a synchronizer settles late, which was always so at an asynchronous boundary. The specification now states which RAMs each large-table access enables, and that in the first reset cycle a lookup still in its cycle 1 gives the large tables their row.

Release 3.0 and its masks
-------------------------

Release 3.0 has the function of release 2.2 cycle for cycle at every pin, and ID stays 0x42505503, so software cannot tell a chip of 3.0 from one of 2.2. The block is built again by the whole flow, so every mask changes, front-end layers included. The outline, the 185 pins of the LEF abstract (183 signal pins, ``VDD`` and ``VSS``) and their places are those of release 2.2, so a chip takes the new abstract and views without a change of floorplan.

.. list-table:: Release 3.0 (run r36) against release 2.2 (runs r32 and r34)
   :header-rows: 1

   * - Figure
     - 3.0 at 1 GHz
     - 2.2 at 1 GHz
     - 3.0 at 800 MHz
     - 2.2 at 800 MHz
   * - Setup, func, SS / TT / FF (ps)
     - +31.9 / +151.8 / +211.2
     - +27.9 / +141.7 / +203.9
     - +145.9 / +265.8 / +325.2 ps
     - +141.9 / +255.7 / +317.9
   * - Hold, func, FF / TT / SS (ps)
     - +13.9 / +25.3 / +40.5
     - +9.3 / +21.6 / +33.9
     - +13.9 / +25.3 / +40.5 ps
     - the same as at 1 GHz
   * - Power over the workload's sustained window
     - 65.57 mW
     - 68.27 mW
     - 52.72 mW
     - 54.88 mW
   * - Standard cells, their wires and the clock tree
     - 9.950 mW
     - 12.647 mW
     - 7.967
     - 10.124 mW
   * - Static drop, VDD / VSS
     - 1.90% / 1.56%
     - 1.92% / 1.57%
     - 1.53% / 1.25%
     - 1.54% / 1.26%
   * - Register clock insertion at SS, earliest to latest
     - 307.6 to 361.7 ps
     - 273.4 to 339.4 ps
     - the same tree
     - the same tree

The registers are clocked 22 to 34 ps later than in release 2.2 at SS, within the windows of release 2.0 at every corner, so a chip balanced to release 2.2 gives the block the same clock arrival and takes the new timing models. The worst setup and hold at 1 GHz lie on the read address of the snapshot register file ``rf_0`` from ``res_tag``, as in release 2.2, with 4 ps more setup and 4.6 ps more hold. The power breakdown and the measures that cut it are in the Braniewo BPU design specification (Power recovery).

Release 2.2 and its masks
-------------------------

Release 2.2 adds CONTROL.TRAIN_MISPREDICT_ONLY and raises ID to 0x42505503 (revision 3). Nothing else changes at the pins, cycle for cycle, and the pins, outline, LEF abstract, clock tree, scan chains and supply grid are those of release 2.1. The change is drawn with 8 spare cells of release 2.1 and the wires and vias of 21 nets (Braniewo BPU design specification, The first metal-only change).

A chip that has taken the base layers of release 2.1 takes the masks of M1 to M4 and of the vias V1 to V3 from release 2.2, and keeps every other mask of release 2.1: the front-end layers and V0, V4 to V8 and M5 to M9. Sign-off's frozen check compares the final layout of release 2.2 with that of release 2.1 and finds the same cells in the same places, fill included, the same pins and outline, and no change on V4 to M9 at either grade (run r32). A chip that has not yet taken the base layers of release 2.1 takes every mask of release 2.2.

Timing and power of release 2.2 against release 2.1, from the sign-off of both layouts (runs r32 and r28):

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.2 at 1 GHz
     - 2.1 at 1 GHz
     - 2.2 at 800 MHz
     - 2.1 at 800 MHz
   * - Setup, func, SS / TT / FF (ps)
     - +27.9 / +141.7 / +203.9
     - +26.8 / +141.7 / +204.5
     - +141.9 / +255.7 / +317.9
     - +140.8 / +255.7 / +318.5
   * - Hold, func, FF / TT / SS (ps)
     - +9.3 / +21.6 / +33.9
     - +9.9 / +21.6 / +32.9
     - the same as at 1 GHz
     - the same as at 1 GHz
   * - Shift, setup at SS / hold at FF
     - +5,552.7 ps / +9.3 ps
     - +5,553.3 ps / +9.9 ps
     - the same
     - the same
   * - Port registers from the mean clock arrival
     - within 20.9 ps
     - within 20.9 ps
     - the same
     - the same
   * - Power over the workload's sustained window
     - 68.27 mW
     - 68.27 mW
     - 54.88 mW
     - 54.88 mW
   * - Static drop, VDD
     - 1.92%
     - 1.92%
     - 1.54%
     - 1.54%

The worst hold is still on the read address of a register file from ``res_tag`` (an estimate), 0.55 ps less than in release 2.1. Every endpoint that moved by more than 1 ps at SS or FF is on a path of the change, on a port path whose budget moved with the reference register that the constraints pick near the mean clock arrival (at most 1.3 ps), or beside a new wire (at most 8.6 ps of setup and 3.3 ps of hold, on scan paths with hundreds of ps to spare). The timing models of release 2.2 are written from its own layout (Hand-off views). A chip balanced to release 2.1 needs no new clock balance: the clock nets keep their wiring, and the register and memory clock arrivals of release 2.2 lie within the windows of release 2.0 at every corner (``make check-clock-insertion``, run r32).

Placement and pins
------------------

The die is 237.6 x 120.96 um and the core 233.3 x 116.6 um. The block has 185 pins in the LEF abstract and in the final DEF: 183 signal pins, one for each bit of the ports below, and the two supply pins ``VDD`` and ``VSS``, each a set of M9 straps (Supply connection). The Liberty models hold the same 183 signal pins and give ``VDD`` and ``VSS`` as supply pins. The block has no pins on its south edge. Signal pins are on M4 on the west and east edges and on M5 on the north edge. Positions are pin centres in um from the die's south-west corner, measured along the edge (y on the west and east edges, x on the north edge).

The table below is generated by ``make pin-table`` (script ``flow/pin_table.tcl``) from the final DEF of r14, and is copied here unchanged. Every later release keeps these pins. The floorplan places them from a pin plan written from the final DEF of release 1.0, and ``make check-pin-plan``, which ``make signoff`` runs, fails when a pin of the final layout differs from the plan.

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Edge
     - Layer
     - Position along the edge (um)
   * - ``res_tag``
     - 6
     - West
     - M4
     - 45.996 to 46.476
   * - ``res_valid``
     - 1
     - West
     - M4
     - 49.548
   * - ``res_taken``
     - 1
     - West
     - M4
     - 52.236
   * - ``res_mispredict``
     - 1
     - West
     - M4
     - 52.332
   * - ``lkp_pc``
     - 48
     - West
     - M4
     - 56.364 to 82.764
   * - ``lkp_type``
     - 2
     - West
     - M4
     - 57.612 to 58.668
   * - ``lkp_tag``
     - 6
     - West
     - M4
     - 60.108 to 63.372
   * - ``lkp_valid``
     - 1
     - West
     - M4
     - 66.060
   * - ``scan_in``
     - 9
     - North
     - M5
     - 2.028 to 235.500
   * - ``cfg_rdata``
     - 32
     - North
     - M5
     - 42.444 to 69.516
   * - ``cfg_wdata``
     - 32
     - North
     - M5
     - 45.516 to 71.724
   * - ``cfg_clk``
     - 1
     - North
     - M5
     - 57.900
   * - ``cfg_we``
     - 1
     - North
     - M5
     - 63.084
   * - ``cfg_addr``
     - 8
     - North
     - M5
     - 63.276 to 65.676
   * - ``cfg_req``
     - 1
     - North
     - M5
     - 71.436
   * - ``cfg_ack``
     - 1
     - North
     - M5
     - 71.820
   * - ``cfg_rst_n``
     - 1
     - North
     - M5
     - 72.396
   * - ``test_mode``
     - 1
     - North
     - M5
     - 73.164
   * - ``rst_n``
     - 1
     - North
     - M5
     - 73.740
   * - ``scan_en``
     - 1
     - North
     - M5
     - 114.444
   * - ``clk``
     - 1
     - North
     - M5
     - 118.812
   * - ``scan_out``
     - 9
     - North
     - M5
     - 126.828 to 127.596
   * - ``prd_tag``
     - 6
     - East
     - M4
     - 69.996 to 71.148
   * - ``prd_taken``
     - 1
     - East
     - M4
     - 79.596
   * - ``prd_conf``
     - 10
     - East
     - M4
     - 81.612 to 83.148
   * - ``prd_valid``
     - 1
     - East
     - M4
     - 82.188

The scan inputs are spread along the north edge: ``scan_in[0]`` and ``scan_in[1]`` at x = 235.500 and 235.404 um, and ``scan_in[2]`` to ``scan_in[8]`` from x = 2.604 down to 2.028 um in steps of 0.096 um. ``make pin-table`` prints these positions too, together with the supply straps given under Supply connection.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Modes ``shift`` and ``capture``
     - Domain
   * - ``clk``
     - 0.909 ns at 1.1 GHz, 1.0 ns at 1 GHz, 1.25 ns at 800 MHz
     - 10 ns
     - Predictor, tables, registers
   * - ``cfg_clk``
     - 10 ns
     - 10 ns
     - Register-port capture and response

The two clocks are asynchronous to each other, and the block needs no phase relation between them. ``clk`` enters at the middle of the north edge. The block has one clock tree per clock, and the macros' clock pins are balanced with the registers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - First transfer accepted
   * - ``rst_n``
     - ``clk``
     - 260 ``clk`` cycles
     - Sampled at the third ``clk`` edge that samples ``rst_n`` high
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 4 ``cfg_clk`` cycles
     - Sampled at the third ``cfg_clk`` edge that samples ``cfg_rst_n`` high

Both resets are active low and may be driven asynchronously. Each passes a two-flop synchronizer in its own domain on assertion and on release, so both clocks must run while their reset is low, and the minimum lengths count cycles of a running clock. ``cfg_rst_n`` in particular relies on ``clk`` running, so that the ``clk`` side can drop an acknowledge in flight. The ``rst_n`` length covers a walk that writes zero into every row of the eight SRAMs, every small-table entry and every history entry, one row per cycle for 256 cycles, with all eight RAMs enabled in every cycle of the walk. Either reset may be applied alone, and the interface states what each does to the other domain. In modes ``shift`` and ``capture`` the synchronizers are bypassed and both reset pins act directly.

Reset sequence
--------------

The sequence below brings the block from power-up to its first lookup. Edges are rising edges of the named clock.

.. list-table::
   :header-rows: 1

   * - Step
     - Action
     - Minimum
   * - 1
     - Hold ``scan_en`` and ``test_mode`` at 0 for the whole sequence and for functional operation
     -
   * - 2
     - Start ``clk`` and ``cfg_clk``. Both must run through every later step
     -
   * - 3
     - Drive ``rst_n`` and ``cfg_rst_n`` low. They may fall together or in either order, and asynchronously to the clocks
     -
   * - 4
     - Hold ``cfg_rst_n`` low
     - 4 ``cfg_clk`` cycles
   * - 5
     - Hold ``rst_n`` low, which covers the synchronizer and the 256-cycle walk that writes zero into every weight and history entry
     - 260 ``clk`` cycles
   * - 6
     - Release ``rst_n`` and ``cfg_rst_n``, in either order and asynchronously. Counting as edge 1 the first edge that samples a reset high, its domain is out of reset after edge 2
     -
   * - 7
     - Present the first lookup, resolve or register access, which is accepted when sampled at edge 3 of its domain's release or later. A register request already waiting is taken by the ``clk`` side at edge 3 of the ``rst_n`` release and performed in the cycle that ends at edge 5
     - Edge 3 of the release

The outputs of a domain are 0 from edge 3 of its reset until its first response after the release. Counting as edge 1 the first edge that samples ``rst_n`` low, lookups sampled at edge -2 or later deliver no prediction. In a four-state chip simulation the walk's row counter starts unknown, so ``rst_n`` must be held high for at least three ``clk`` edges before the first reset.

Revision and bring-up
---------------------

Bits 7:0 of the ID register give the block's revision: ID reads 0x42505501 in release 1.0, 0x42505502 in releases 1.1, 1.2, 2.0 and 2.1, and 0x42505503 from release 2.2 on, release 4.0.1 included. Releases 1.2, 2.0 and 2.1 change no function, so they keep the revision of 1.1, as releases 3.0 to 4.0.1 keep that of 2.2, and software can tell neither the speed grade nor the release of the base layers from ID. Software reads ID before it uses a register or a bit that only a later revision has. Release 1.0 reads CONTROL bit 1 as 0 and ignores a write to it.

From release 1.1, CONTROL.PREDICT_DISABLE (bit 1) makes every prediction not taken, for bringing up the core without the predictor's direction. The table below gives the usual writes. Each is a single write of CONTROL through the register port, which takes effect for the prediction delivered two ``clk`` cycles after the write's access cycle, and may be made in traffic. ``prd_conf`` still gives the magnitude of the sum, the history follows the not-taken path that the core fetches, and each accepted mispredicting resolve repairs it as with prediction enabled. The block needs no reset or drain around the change.

A reset of the ``clk`` domain clears the bit, and it also zeroes every weight, so every prediction after it has a sum of 0 and is delivered taken until CONTROL is written again. Bring-up software therefore writes CONTROL after each release of ``rst_n``. A write requested while ``rst_n`` is still low is performed in the cycle that ends at edge 5 of the release (Reset sequence), which by the interface's timing covers the first lookup accepted at edge 3; this follows from the interface and has not been simulated.

0x00000002 is the setting for bring-up. With 0x00000003 the block still trains, but from the resolves that the core reports against the not-taken predictions: outside low confidence only the taken branches are trained, toward taken, and a not-taken branch whose sum favours taken is never corrected, so it mispredicts again once the bit is cleared.

.. list-table::
   :header-rows: 1

   * - CONTROL
     - Predictions
     - Training
   * - 0x00000001 (reset value)
     - From the weights
     - On
   * - 0x00000003
     - All not taken
     - On, from the resolves that the core reports (taken branches resolve as mispredicted)
   * - 0x00000002
     - All not taken
     - Off, so the weights keep their values
   * - 0x00000000
     - From the weights
     - Off

Clock insertion delay and skew
------------------------------

The figures below are measured by ``make check-clock-insertion``, which ``make signoff`` runs at each grade on the sign-off netlist and extraction of the final layout, one corner a session. Insertion delay runs from an ideal edge at the clock pin to the clock pins of the registers and, separately, of the memories, without derates. The input driver of the constraints (``BUFx2_ASAP7_75t_R``) adds about 8 to 11 ps at the slow corner. Each ``fakeregfile_64x64`` has a read and a write clock, so the ten memories have twelve clock pins. The check fails when a figure leaves the bounds in ``flow/settings.tcl`` (given in the last column), which the chip may rely on. These bounds are those of release 2.0, and none was raised for release 2.1. The tree does not depend on the period, and the check gives the same figures at every grade.

Release 4.0 (run r47, the same figures at all three grades; ``runs/clock_r47.txt``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers (ps)
     - Memories (ps)
     - Skew, registers (ps)
     - Skew with memories (ps)
     - Bounds: window, skew, skew with memories (ps)
   * - ``clk``
     - SS
     - 308.6 to 357.2
     - 248.6 to 363.7
     - 48.6
     - 115.1
     - 200 to 373, 52.7, 145
   * - ``clk``
     - TT
     - 221.5 to 256.0
     - 178.9 to 259.1
     - 34.4
     - 80.3
     - 145 to 265, 50, 100
   * - ``clk``
     - FF
     - 168.5 to 199.1
     - 138.6 to 199.0
     - 30.6
     - 60.5
     - 112 to 204, 36.0, 78
   * - ``cfg_clk``
     - SS, TT, FF
     - 63.3 to 67.7, 45.8 to 49.5, 35.7 to 38.9
     - none
     - 4.4, 3.7, 3.3
     - 4.4, 3.7, 3.3
     - 60 to 71, 43 to 52, 33 to 41; 5

Every register and memory clock pin lies within the windows of release 2.0 at each corner, and the register skew is within its bound at each, which closes the miss of release 3.0 at SS. A chip balanced to release 3.0 gives the block the same clock arrival. The memory pins' offsets from the port reference register are given beside those of release 3.0 in the Braniewo BPU design specification (Clock tree of release 4.0): the snapshot register file ``rf_0``, which the resolve paths reach, keeps its offset at SS within 0.3 ps and lies 3.0 ps earlier at FF.

Release 3.0 (run r36, the same figures at both grades):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers (ps)
     - Memories (ps)
     - Skew, registers (ps)
     - Skew with memories (ps)
     - Bounds: window, skew, skew with memories (ps)
   * - ``clk``
     - SS
     - 307.6 to 361.7
     - 250.9 to 360.9
     - 54.1 (over its bound, open)
     - 110.8
     - 200 to 373, 52.7, 145
   * - ``clk``
     - TT
     - 218.6 to 259.8
     - 180.2 to 258.8
     - 41.3
     - 79.6
     - 145 to 265, 50, 100
   * - ``clk``
     - FF
     - 166.6 to 202.3
     - 139.2 to 200.5
     - 35.7
     - 63.2
     - 112 to 204, 36.0, 78
   * - ``cfg_clk``
     - SS
     - 63.3 to 67.6
     - none
     - 4.3
     - 4.3
     - 60 to 71, 5, 5
   * - ``cfg_clk``
     - TT
     - 45.9 to 49.3
     - none
     - 3.4
     - 3.4
     - 43 to 52, 5, 5
   * - ``cfg_clk``
     - FF
     - 35.7 to 38.7
     - none
     - 2.9
     - 2.9
     - 33 to 41, 5, 5

Release 3.0 holds the register skew to 52.7 ps at SS (the figure of release 1.2) and 36.0 ps at FF, and keeps the windows of release 2.0. The plain registers no longer arrive ahead of the gated ones beside them. The skew at SS is 1.4 ps over its bound (Open items). The registers are clocked 22 to 34 ps later than in release 2.2, and each memory is clocked through a tap and buffers of its own, aimed at its offset from the mean register in release 2.2. The check also reports each memory clock pin's offset from the port reference register, the register whose clock arrival the constraints take for the port budgets: at SS the memory pin's early arrival less the register's late one, at FF its late arrival less the register's early one.

.. list-table:: Memory clock offsets from the port reference register (ps), release 3.0 (r36) and 2.2 (r32)
   :header-rows: 1

   * - Memory clock pin
     - SS, 3.0
     - SS, 2.2
     - FF, 3.0
     - FF, 2.2
   * - ``u_large_0`` banks 0 and 1
     - -6.8, -6.0
     - -6.1, -5.6
     - +17.3, +18.0
     - +20.5, +21.1
   * - ``u_large_1`` banks 0 and 1
     - -87.8, -92.5
     - -87.8, -88.0
     - -30.3, -33.1
     - -30.1, -30.1
   * - ``u_large_2`` banks 0 and 1
     - -14.2, -15.2
     - -19.6, -19.1
     - +9.1, +13.3
     - +14.7, +15.2
   * - ``u_large_3`` banks 0 and 1
     - -87.1, -18.5
     - -91.8, -28.1
     - -32.6, +4.5
     - -30.0, +9.8
   * - ``u_snapshot.u_rf_0`` read and write clocks
     - +2.6, +3.3
     - -0.5, +0.1
     - +23.1, +23.7
     - +28.5, +29.0
   * - ``u_snapshot.u_rf_1`` read and write clocks
     - -55.0, -54.3
     - -69.7, -69.1
     - -13.2, -12.7
     - -15.5, -15.0

The tables that follow are those of release 2.1, whose tree release 2.2 keeps.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers (ps)
     - Memories (ps)
     - Skew, registers (ps)
     - Skew with memories (ps)
     - Bounds: window, skew, skew with memories (ps)
   * - ``clk``
     - SS
     - 273.4 to 339.4
     - 225.4 to 343.5
     - 66.0
     - 118.1
     - 200 to 373, 70, 145
   * - ``clk``
     - TT
     - 199.0 to 245.1
     - 165.5 to 249.3
     - 46.1
     - 83.8
     - 145 to 265, 50, 100
   * - ``clk``
     - FF
     - 155.8 to 191.7
     - 130.9 to 195.3
     - 36.0
     - 64.4
     - 112 to 204, 44, 78
   * - ``cfg_clk``
     - SS
     - 63.9 to 68.6
     - none
     - 4.7
     - 4.7
     - 60 to 71, 5, 5
   * - ``cfg_clk``
     - TT
     - 46.3 to 50.2
     - none
     - 3.9
     - 3.9
     - 43 to 52, 5, 5
   * - ``cfg_clk``
     - FF
     - 36.1 to 39.6
     - none
     - 3.5
     - 3.5
     - 33 to 41, 5, 5

The tree of release 2.1 was built again for the placement with the spare cells. Every register and memory clock pin lies within the windows of release 2.0 at every corner, and every skew within its bound, so a chip balanced to the windows of release 2.0 needs no balancing again for release 2.1. Against release 2.0 both ends of the register range at SS are earlier, the latest register by 14.6 ps and the earliest by 11.7 ps. The bound on the register skew at FF was raised from 38 to 44 ps in release 2.0, so a chip balanced to release 1.2 must be balanced again to the bounds above.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers, 2.0 (ps)
     - Registers, 2.1 (ps)
     - Skew, registers, 2.0 (ps)
     - Skew, registers, 2.1 (ps)
     - Skew with memories, 2.0 (ps)
     - Skew with memories, 2.1 (ps)
   * - ``clk``
     - SS
     - 285.1 to 354.0
     - 273.4 to 339.4
     - 68.9
     - 66.0
     - 105.3
     - 118.1
   * - ``clk``
     - TT
     - 201.3 to 248.7
     - 199.0 to 245.1
     - 47.4
     - 46.1
     - 72.6
     - 83.8
   * - ``clk``
     - FF
     - 153.3 to 193.8
     - 155.8 to 191.7
     - 40.5
     - 36.0
     - 59.3
     - 64.4
   * - ``cfg_clk``
     - SS
     - 63.8 to 67.5
     - 63.9 to 68.6
     - 3.7
     - 4.7
     - 3.7
     - 4.7
   * - ``cfg_clk``
     - TT
     - 46.2 to 49.0
     - 46.3 to 50.2
     - 2.7
     - 3.9
     - 2.7
     - 3.9
   * - ``cfg_clk``
     - FF
     - 36.0 to 38.3
     - 36.1 to 39.6
     - 2.3
     - 3.5
     - 2.3
     - 3.5

The register skew of release 2.0 had a cause at each end of the range. At the late end, each memory's clock buffer took its clock from the register leaf whose driver stood nearest the memory's lower-left corner, while the buffer itself stands at the memory's pin edge. Its input wire, up to about 85 um long, loaded a leaf net that the tree had balanced, so the 2,681 registers behind those nets were clocked at up to 354.0 ps at SS against 344.7 ps elsewhere. In release 2.1 each memory's clock buffer takes the leaf nearest its own place, which removes this end. The skew with the memories grew from 105.3 to 118.1 ps at SS, within its bound of 145 ps, because the earliest memory clock pin is at 225.4 ps against 248.7 ps in release 2.0.

At the early end, the tree builder hangs leaves of ungated registers on tree buffers that also drive clock gates. Those registers are clocked a gate's delay (8 to 23 ps) ahead of the gated registers beside them. Release 2.0 had 21 such buffers carrying 876 registers, where release 1.2 had one carrying 71. This end was not removed, since every remedy tried on the layout of release 2.1 either widened the register skew or took a memory clock pin below its window (Braniewo BPU design review, Release 2.1). The earliest registers of release 2.1, about 340 of them below 285 ps at SS, sit on such leaves. The earliest register at SS is ``u_sum.partial[30]``, and the latest is ``u_record.entry[23].predict_value[1]``, behind the clock gate of a record entry.

The check takes the latest late arrival against the earliest early arrival at one corner, so each skew figure also holds the gap between the early and the late arrival at a single clock pin. The gap comes from the capacitance ranges of the cell libraries, whose low end loads every net in the early analysis and whose high end loads it in the late one. On the ``clk`` tree at SS this is 7,819 fF of pin capacitance early against 11,242 fF late, over 5,013 nets with 4,951 fF of wire in both. With the ranges taken out of copies of the libraries the gap is 0.0 ps at every one of the 13,157 register clock pins and no late arrival moves. The gap builds up along the branches, and 93% of it at SS lies below the path common to every register (the clock port to ``clkbuf_1_0__f_clk``), so the timer's removal of common path pessimism takes little of it away. Sign-off's timing reads the same ranges and adds its derates of 0.95 and 1.05 on top.

.. list-table:: Register skew of ``clk`` and the same without the gap, release 3.0 (run r36), no derates (ps)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Register skew of the check, latest late less earliest early
     - 54.1
     - 41.3
     - 35.7
   * - Spread of the late arrivals
     - 36.8
     - 29.1
     - 27.8
   * - Spread of the early arrivals
     - 38.5
     - 28.1
     - 26.1
   * - The check's pair less the gap at its common pin
     - 50.0
     - 38.3
     - 34.8
   * - Worst pair of registers less the gap at its common pin
     - 51.0
     - 40.0
     - 34.8
   * - Gap at one register clock pin, median (range)
     - 22.6 (12.1 to 29.3)
     - 14.4 (8.3 to 18.5)
     - 10.5 (6.0 to 13.0)
   * - Gap on the path common to every register
     - 1.4
     - 1.1
     - 1.0

Each spread is the skew of the tree within one analysis, between the latest and the earliest register. The pair figures are the clock skew that a setup check from a late register to an early one sees once the timer removes the gap at the two registers' common pin, first for the check's own pair (common pin ``clkbuf_2_0__f_clk``, 4.1 ps at SS) and then for the worst of every pair of registers, whether a path joins them or not. On ``cfg_clk`` the gap is 2.8 to 3.2 ps at SS, and the spreads are 1.5 ps (late) and 1.1 ps (early) against the check's 4.3 ps. ``make report-clock-gap GRADE=...`` gives these figures from the inputs of the check, one corner a session, with the stages of the clock paths to the earliest and the latest register.

The ``cfg_clk`` tree of release 2.1 first came out with four leaves of about twenty registers each, and its skew reached 5.0 to 5.1 ps at SS against its bound of 5 ps. Every ``cfg_clk`` leaf of more than 12 registers is therefore split in two by location, which gives the 4.7 ps above.

On the layout of release 2.1 (run r28) ``clk`` reaches 13,152 registers, of which 71 are spare flip-flops (Spare cells), and ``cfg_clk`` 79. Each memory has a clock buffer of its own at its pin edge, fed from the register leaf nearest that buffer. The port budgets are held against the clock arrival at a register near the mean of the tree. Sign-off finds every port register within 20.9 ps of that mean at SS in run r28 (19.6 ps in release 2.0), against its bar of 50 ps at 1 GHz. A chip that balances its own registers to the block's mean register insertion therefore keeps the budgets of the port timing table. The figures are identical in modes ``func``, ``shift`` and ``capture``, since the trees do not change with the mode.

Port timing
-----------

The budgets below are the specification's and are held by the constraints of each mode. The ``clk`` budgets of mode ``func`` keep their share of the period at each grade. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF. Minimum input and output delays are 0 at every grade, the resolve inputs included, so the block needs no minimum delay from the chip.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - 1.1 GHz (0.909 ns)
     - 1 GHz (1.0 ns)
     - 800 MHz (1.25 ns)
     - Edge
   * - ``lkp_valid``, ``lkp_pc[47:0]``, ``lkp_type[1:0]``, ``lkp_tag[5:0]``
     - ``clk``
     - 363.6 ps input delay
     - 400 ps input delay
     - 500 ps input delay
     - West
   * - ``res_valid``, ``res_tag[5:0]``, ``res_taken``, ``res_mispredict``
     - ``clk``
     - 494.5 ps input delay
     - 544 ps input delay
     - 680 ps input delay
     - West
   * - ``prd_valid``, ``prd_taken``, ``prd_conf[9:0]``, ``prd_tag[5:0]``
     - ``clk``
     - 450.9 ps output delay
     - 496 ps output delay
     - 620 ps output delay
     - East
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in mode ``func``
     - ``clk``
     - 363.6 ps in and out
     - 400 ps in and out
     - 500 ps in and out
     - North
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - ``cfg_clk``
     - 4 ns input delay
     - 4 ns input delay
     - 4 ns input delay
     - North
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - ``cfg_clk``
     - 4 ns output delay
     - 4 ns output delay
     - 4 ns output delay
     - North
   * - ``scan_in[7:0]``, ``scan_out[7:0]`` in modes ``shift`` and ``capture``
     - ``clk``
     - 2.5 ns in and out
     - 2.5 ns in and out
     - 2.5 ns in and out
     - North
   * - ``scan_in[8]``, ``scan_out[8]`` in modes ``shift`` and ``capture``
     - ``cfg_clk``
     - 2.5 ns in and out
     - 2.5 ns in and out
     - 2.5 ns in and out
     - North
   * - ``scan_en`` in mode ``capture``
     - ``clk`` and ``cfg_clk``
     - 0 to 2.5 ns input delay against each
     - 0 to 2.5 ns input delay against each
     - 0 to 2.5 ns input delay against each
     - North
   * - ``rst_n``, ``cfg_rst_n``
     - Asynchronous
     - 909 ps to the synchronizer in mode ``func``
     - 1,000 ps to the synchronizer in mode ``func``
     - 1,250 ps to the synchronizer in mode ``func``
     - North
   * - ``scan_en`` in modes ``func`` and ``shift``, ``test_mode``
     - Static
     - Held for the mode
     - Held for the mode
     - Held for the mode
     - North

In modes ``shift`` and ``capture`` the lookup, resolve and prediction ports keep the budgets of the 800 MHz column, and the register port its 4 ns.

The register-port crossing inside the block is bounded by one ``clk`` period in each direction, 909 ps at 1.1 GHz, 1,000 ps at 1 GHz and 1,250 ps at 800 MHz. At 1 GHz the resolve budget is a requirement on the branch unit, which must deliver a resolve by 544 ps after the clock edge, 136 ps earlier than at 800 MHz, because at 680 ps the repair cycle of the block cannot close (Braniewo BPU interface, Port timing).

Every output leaves a register. The prediction registers stand at the east edge, except those of ``prd_tag`` near x = 93 um and that of ``prd_taken`` near x = 140 um. The resolve pins are grouped on the west edge at the height of the snapshot register files, with the lookup pins above them.

Power
-----

Release 4.0 draws 72.23 mW at 1.1 GHz, 65.78 mW at 1 GHz and 52.89 mW at 800 MHz over the workload's sustained window (runs r46 and r47), of which the standard cells, their wires and the clock tree draw 11.166, 10.154 and 8.131 mW, 2.1% more than release 3.0 at 1 GHz and at 800 MHz. At 1.1 GHz the memories' planned power is 2.75 mW for each ``fakeram_256x64`` and 1.1 mW for each ``fakeregfile_64x64``, and the static drop is 2.09% on ``VDD`` and 1.71% on ``VSS`` (run r46), and 1.91% and 1.56% at 1 GHz and 1.53% and 1.25% at 800 MHz (run r48). Release 3.0 draws 65.57 mW at 1 GHz and 52.72 mW at 800 MHz over the workload's sustained window (run r36), of which the standard cells, their wires and the clock tree draw 9.950 and 7.967 mW, 21.3% less than release 2.2 at each grade. The memories draw 55.62 and 44.76 mW, as in release 2.2. The static drop is 1.90% on ``VDD`` and 1.56% on ``VSS`` at 1 GHz, and 1.53% and 1.25% at 800 MHz (run r37). The figures that follow in this section are those of release 2.1.

The block has one supply, ``VDD`` and ``VSS``, with its supply pins on the M9 straps. M8 and M9 carry power only, signals use M1 to M7, and the chip grid connects to the block at its M9 straps. The block's grid is designed for a static drop within 3% per rail. The memories' planned power scales with the clock: 2.5 mW for each of the eight ``fakeram_256x64`` macros and 1.0 mW for each of the two ``fakeregfile_64x64`` macros at 1 GHz, and 2.0 mW and 0.8 mW at 800 MHz. In the chip the drop of the chip grid adds to the block's, so the chip's share of the budget is set with this 3% in mind. During the reset walk all eight RAMs write in every cycle, whereas a lookup enables one bank per table.

.. list-table::
   :header-rows: 1

   * - Grade
     - Power on the workload
     - Spare cells
     - Static drop ``VDD``
     - Static drop ``VSS``
   * - 1 GHz
     - 68.27 mW
     - 86.5 uW
     - 1.921%
     - 1.565%
   * - 800 MHz
     - 54.88 mW
     - 69.3 uW
     - 1.544%
     - 1.257%

Sign-off gives these figures for run r28 at the typical corner, on the activity of the testbench's power workload run at each grade's period, over the 2,000 cycles of its sustained window of lookups in every cycle. Those cycles lie on the same ``clk`` edges at both grades (567.5 to 2,567.5 ns at 1.0 ns, 709.375 to 3,209.375 ns at 1.25 ns, from ``make power-window``), so the two figures compare the same work. ``make check-power-window``, which ``make signoff`` runs, fails when the window in a grade's sign-off configuration differs from the one that the testbench reports at that grade's period. The memory power is each macro's Liberty power with its planned power added. The leakage at the typical corner is 1.306 mW. In release 2.0 (run r25) the block drew 68.21 mW at 1 GHz and 54.83 mW at 800 MHz, its leakage was 1.305 mW, and its drops were 1.92% and 1.57% at 1 GHz and 1.54% and 1.26% at 800 MHz. Release 1.2 drew 55.0 mW at 800 MHz (run r21), with a drop of 1.51% and 1.24%. Every figure rests on the memories' planned power and is an estimate.

The spare cells column is the sum of sign-off's power of the spare instances. Nearly all of it is internal power at the clock pins of the 71 spare flip-flops, 86.2 uW at 1 GHz and 69.0 uW at 800 MHz, and the rest is the leakage of all the spares, 0.29 uW. The spares do not switch, since every spare input is tied. The wire and buffers of the clock tree that feed the spare flip-flops are counted with the tree.

Supply connection
-----------------

On release 4.0 the feed study gives at 1.1 GHz (``make ir-feeds GRADE=bpu_1100`` on the final layout with the power of run r46, 72.2 mW in all): on the signed-off pattern 1.64% on both rails, 2.08% on ``VDD`` after the scaling by 1.27 below; with every fourth strap fed twice 1.84% and 1.82% (2.34% scaled); with one feed per strap 2.57% and 2.46% (3.26% scaled); with every fourth strap fed once 3.00% and 2.93% (3.81% scaled); with the two end straps alone 5.77% and 6.11%. The worst point is ``u_snapshot.u_rf_0.u_rf`` with one feed per strap. At 1.1 GHz the chip therefore keeps two feeds on each fed strap, as at 1 GHz. On release 3.0 the feed study gives at 1 GHz (``make ir-feeds GRADE=bpu_1000`` on the layout of run r36, 65.6 mW in all): on the signed-off pattern 1.50% on both rails, 1.91% on ``VDD`` after the scaling by 1.27 below; with every fourth strap fed twice 1.67% and 1.66%; with one feed per strap 2.36% and 2.25% (3.00% scaled); with every fourth strap fed once 2.75% and 2.68% (3.49% scaled); with the two end straps alone 5.23% and 5.26%. The worst point is ``u_snapshot.u_rf_1.u_rf`` with two feeds per strap and ``u_snapshot.u_rf_0.u_rf`` with one, so the connection below, two feeds on each fed strap, stands for release 3.0. At 800 MHz (52.7 mW in all) the signed-off pattern reads 1.20% and 1.21% (1.52% scaled), one feed per strap 1.89% on ``VDD`` (2.40% scaled), every fourth strap fed once 2.21% (2.81% scaled) and the two end straps alone 4.21%. The figures that follow in this section are those of release 2.0.

The supply pins are the vertical M9 straps, 2.0 um wide, each running from y = 2.151 to 118.809 um. Each net has a strap every 10.8 um, and the two nets alternate.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - x of the strap centres (um)
     - Fed in sign-off (every other strap, 21.6 um apart)
   * - ``VDD``
     - 21
     - 9.36 to 225.36 in steps of 10.8
     - 9.36, 30.96, 52.56, 74.16, 95.76, 117.36, 138.96, 160.56, 182.16, 203.76, 225.36
   * - ``VSS``
     - 22
     - 6.16 to 232.96 in steps of 10.8
     - 6.16, 27.76, 49.36, 70.96, 92.56, 114.16, 135.76, 157.36, 178.96, 200.56, 222.16

The sign-off drop takes a feed on each of these straps at a quarter and at three quarters of its height (y = 31.316 and 89.644 um). In run r28 it is ``VDD`` 1.921% and ``VSS`` 1.565% at 1 GHz, and 1.544% and 1.257% at 800 MHz. On the layout of release 2.0 (run r25) it was 1.92% and 1.57%, and 1.54% and 1.26%, worst at ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44) on both rails and at both grades. The chip must feed at least these points. The table below shows what the static drop at 1 GHz becomes with fewer feeds.

.. list-table::
   :header-rows: 1

   * - Feed pattern
     - Feeds per net
     - ``VDD`` drop
     - ``VSS`` drop
     - ``VDD`` drop scaled to sign-off
     - Worst location
   * - Every strap, two feeds each
     - 42 and 44
     - 1.42%
     - 1.43%
     - 1.80%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Every other strap (21.6 um), two feeds each, as signed off
     - 22
     - 1.50%
     - 1.50%
     - 1.91%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Every fourth strap (43.2 um), two feeds each
     - 12
     - 1.69%
     - 1.67%
     - 2.15%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Every other strap, one feed at mid-height
     - 11
     - 2.36%
     - 2.26%
     - 3.00%
     - ``u_snapshot.u_rf_0.u_rf`` (9.58, 31.20)
   * - Every fourth strap, one feed at mid-height
     - 6
     - 2.77%
     - 2.70%
     - 3.52%
     - ``u_snapshot.u_rf_0.u_rf`` (9.58, 31.20)
   * - The two end straps of each net, two feeds each
     - 4
     - 5.43%
     - 5.50%
     - 6.90%
     - ``clkbuf_leaf_32_clk`` (124.42, 11.61), ``clkbuf_leaf_33_clk`` (124.85, 21.06) on ``VSS``
   * - The two end straps of each net, one feed at mid-height
     - 2
     - 7.77%
     - 8.37%
     - 9.87%
     - ``clkbuf_leaf_32_clk`` (124.42, 11.61)

The drops were measured by ``make ir-feeds GRADE=bpu_1000`` on the final layout of release 2.0, with the place-and-route tool's static analysis, the memories at their planned power of 1 GHz and the instance power of the 1 GHz sign-off over the workload's sustained window (68.2 mW in all), in the release checkout of run r26. The target reads the routed database and the instance power report of the grade's last whole sign-off run, and fails without either. Every fourth strap starts from the westernmost strap of each net, so its fed straps are every other one of the signed-off set (``VDD`` at 9.36, 52.56, 95.76, 138.96, 182.16 and 225.36 um, ``VSS`` at 6.16, 49.36, 92.56, 135.76, 178.96 and 222.16 um). The end straps are ``VDD`` at 9.36 and 225.36 um and ``VSS`` at 6.16 and 232.96 um. Every fourth strap with two feeds keeps both rails under 2.2%, the ``VDD`` scaling included. One feed per strap no longer stays within 3% at 1 GHz. After scaling, every other strap with one feed reads 3.00% and every fourth strap 3.52% on ``VDD``, where release 1.2 read 2.36% and 2.76% at 800 MHz on the r14 layout. At 1 GHz the chip therefore keeps two feeds on each fed strap. The 800 MHz grade draws 54.8 mW, so each of its drops lies below the 1 GHz figure of the same pattern. Feeding the two ends of the block alone exceeds 3% at either grade. Where one cell is named, the coordinates are those of its ``VDD`` pin, and its ``VSS`` pin is at most 0.3 um away.

The analysis was first set to the conditions of the sign-off drop analysis and compared with it on the signed-off pattern, on the r14 layout. It runs at the typical corner and 0.70 V, takes every instance's power from the sign-off command's power report of the workload, adds the memories' planned power to them, reads M8 and M9 at 0.401 ohm a square, and models each feed as a 2.0 um square source on its strap.

.. list-table::
   :header-rows: 1

   * - Analysis, signed-off pattern
     - ``VDD`` drop
     - ``VSS`` drop
     - Worst location
   * - Sign-off, r14, 800 MHz
     - 1.50%
     - 1.23%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Study, r14, M8 and M9 at the flow's 0.336 and 0.356 ohm a square
     - 1.11%
     - 1.11%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Study, r14, M8 and M9 at 0.401 ohm a square (used for every study since)
     - 1.18%
     - 1.18%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Sign-off, r25, 1 GHz
     - 1.92%
     - 1.57%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Study, r25, 1 GHz
     - 1.50%
     - 1.51%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Sign-off, r25, 800 MHz
     - 1.55%
     - 1.26%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)
   * - Study, r25, 800 MHz
     - 1.21%
     - 1.21%
     - ``u_snapshot.u_rf_1.u_rf`` (9.58, 61.44)

The calibrated study finds sign-off's worst instance and point on both rails at both grades. On the r14 layout it reproduces ``VSS`` within 0.05 points (1.18% against 1.23%), and the pin voltages of the two analyses agree over the whole block (mean ``VSS`` drop 1.51 mV against 1.48 mV). On ``VDD`` it reads low, because sign-off finds 1 to 2 mV more drop nearly evenly over the whole block (mean 3.25 mV against 1.65 mV on r14). The cause of this offset was not found. The scaled column therefore multiplies each ``VDD`` drop by 1.27, the ratio of the two analyses on the signed-off pattern of r14. On r25 the ratio is 1.28 at both grades (1.92 against 1.50, and 1.55 against 1.21), so each scaled figure may read about 1% of its value low. On ``VSS`` the study reads 0.06 points below sign-off at 1 GHz and 0.05 points at 800 MHz. The scaling assumes that the offset grows with the current per feed, which was not checked. Any pattern other than the signed-off one should therefore be confirmed by the sign-off drop analysis with the chip's own feed points before the chip relies on it. The feed study and its calibration were not repeated on the layout of release 2.1, which keeps the power grid of release 2.0.

Drop during the reset walk
~~~~~~~~~~~~~~~~~~~~~~~~~~

On release 4.0 at 1.1 GHz (``make ir-reset-walk-study GRADE=bpu_1100`` with the power and extraction of run r46) the workload reads 1.64% on both rails (2.08% on ``VDD`` scaled), the walk, with every RAM at twice its planned power of 2.75 mW and the cells at 37.2 mW, 1.76% on ``VDD`` (2.24% scaled) and 1.74% on ``VSS``, and the bound on the write energy, four times the planned power, 1.91% on ``VDD`` (2.43% scaled) and 1.84% on ``VSS``, all within 3%. The worst point is ``u_snapshot.u_rf_1.u_rf``, and at the bound ``u_large_0.u_bank_1.u_sram`` on ``VDD``. On release 3.0 at 1 GHz (``make ir-reset-walk-study GRADE=bpu_1000`` on run r36) the workload reads 1.50% on ``VSS``, the walk 1.61% on ``VDD`` (2.04% scaled) and 1.59% on ``VSS``, and the bound on the write energy 1.73% on ``VDD`` (2.20% scaled) and 1.67% on ``VSS``, all within 3%. The cells draw 33.9 mW in the walk. At 800 MHz (``GRADE=bpu``) the walk reads 1.30% on ``VDD`` (1.65% scaled) and 1.28% on ``VSS``, and the bound 1.39% (1.77% scaled) and 1.34%. The walk still takes every clock pin as toggling at its clock's rate, although in release 3.0 the history buffer opens one slot gate a cycle in reset and the read data and queue gates stay closed, so its cells' power is a bound. The figures that follow in this section are those of release 2.0.

While ``rst_n`` is held, the reset walk writes one row of every RAM in every cycle, for at least 256 cycles and for as long as the reset lasts, so it is a steady state for the static analysis. The memories' Liberty draws 1.345 pJ at each rising and each falling clock edge whatever the access. This gives 2.69 mW for each RAM at 1 GHz and 2.15 mW at 800 MHz, and twice as much for each register file, which has two clock pins, in the walk as in any other cycle. The kit therefore gives no energy for an access, and only the planned power can follow the walk's activity.

The planned power must cover the block at its rated throughput. One lookup in every cycle enables the addressed bank of each large table, which is 0.5 reads for each RAM a cycle on average, and the large tables then do not train. Training reads and writes both banks of every table, but only in lookup-free cycles. The walk writes each RAM in every cycle, twice the rated rate. Any higher rate read into the planned power gives a smaller ratio. Against the kit, the planned power is 0.93 of the RAM's Liberty power at either grade (2.5 of 2.69 mW, and 2.0 of 2.15 mW), close to one access in every cycle. The register files are idle in the walk. Their write enable follows the lookup pipeline, which reset clears, and their read enable is ``res_valid``, which carries no resolve during a reset. They keep their planned power.

.. list-table::
   :header-rows: 1

   * - Memory
     - One lookup a cycle
     - Power workload, out of reset (r17)
     - Reset walk
   * - ``fakeram_256x64``
     - 0.5 reads on average
     - 0.38 accesses (0.30 to 0.46 by RAM), 0.03 of them writes
     - 1 write
   * - ``fakeregfile_64x64``
     - 1 write, and 1 read for each resolve
     - 0.62 writes, 0.25 reads
     - None

The power workload's rates are the enables' duty in the sign-off activity of r17, without the 262 walk cycles that the run contains. The RAMs' planned power is scaled by 2, the ratio of the rated and the walk's access rates, with a write counted as a read. The kit gives no write energy, so a write at twice a read (a factor of 4) is given as a bound.

The workload's cell power does not bound the walk's, because reset opens every entry clock gate and nearly every flip-flop is then clocked in every cycle. With every clock pin at the clock rate and no data activity, the timer gives the cells 30.4 mW at 1 GHz and 24.3 mW at 800 MHz, at the typical corner with sign-off's extraction, against 12.6 mW and 10.1 mW in sign-off's power report of the workload.

.. list-table::
   :header-rows: 1

   * - Grade and case
     - Each RAM
     - Power in all
     - ``VDD`` drop
     - ``VSS`` drop
   * - 1 GHz, workload
     - 2.5 mW and Liberty
     - 68.2 mW
     - 1.50% (1.91% scaled)
     - 1.50%
   * - 1 GHz, walk
     - 5.0 mW and Liberty
     - 105.9 mW
     - 1.57% (1.99% scaled)
     - 1.56%
   * - 1 GHz, walk with a write at twice a read (bound)
     - 10.0 mW and Liberty
     - 145.9 mW
     - 1.87% (2.37% scaled)
     - 1.76%
   * - 800 MHz, workload
     - 2.0 mW and Liberty
     - 54.8 mW
     - 1.21% (1.54% scaled)
     - 1.21%
   * - 800 MHz, walk
     - 4.0 mW and Liberty
     - 85.0 mW
     - 1.26% (1.60% scaled)
     - 1.25%
   * - 800 MHz, walk with a write at twice a read (bound)
     - 8.0 mW and Liberty
     - 117.0 mW
     - 1.50% (1.91% scaled)
     - 1.41%

The drops and the cell powers are from the final layout of release 2.0 (runs r25 and r26), run in the release checkout of r26 with sign-off's power over the workload's sustained window, and the access rates above are from r17. The rows are given by ``make ir-reset-walk-study GRADE=bpu_1000`` and ``GRADE=bpu``, which read the routed database, the instance power report and the typical extraction of the grade's last whole sign-off run, and fail without any of them. The rows are the feed study's analysis on the signed-off pattern (Supply connection), with each memory's Liberty power added to its planned power, as sign-off counts it. The walk rows take the cells' power of the walk given above, from the power file that the same target writes. Scaled ``VDD`` figures are multiplied by 1.27 as in the feed-pattern table, which brings the workload rows to 1.91% and 1.54%, against sign-off's 1.92% and 1.54% in r25. In the workload and the walk the worst point is ``u_snapshot.u_rf_1.u_rf`` on both rails. At the bound it moves to the end cell of a row in the channel between the north RAMs (``PHY_EDGE_ROW_402_4_Left_298`` at 148.72, 110.97 on ``VDD``, and the cell of the next row on ``VSS``). The flow's own drop analysis (``make ir-reset-walk``), which release 1.2 also reported, was not run on r25. Neither study was repeated on the layout of release 2.1.

The specification's limit is 3% per rail, and the walk stays within it at both grades, at most ``VDD`` 2.37% and ``VSS`` 1.76% at 1 GHz with the bound (1.74% and 1.33% at 800 MHz in release 1.2, on the r19 layout). Every figure here rests on the memories' planned power and typical-only views, so each is an estimate. The static analysis does not cover the step in supply current at the start and the end of the walk.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk`` and ``cfg_clk``
     - Use
   * - ``func``
     - 0
     - 0
     - The grade's period, 10 ns
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - 10 ns, 10 ns
     - Scan shift at 100 MHz on both clocks
   * - ``capture``
     - Free, input delay 0 to 2.5 ns against each clock
     - 1
     - 10 ns, 10 ns
     - Stuck-at capture cycle, and ``scan_en`` switching between shift and capture

Scan is full, with eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``cfg_clk`` (``scan_in[8]`` to ``scan_out[8]``). No chain crosses between the clocks. ``scan_en`` is the test enable of every integrated clock gate, and ``test_mode`` takes the reset pins around their synchronizers. In functional mode both pins are held at 0 and ``scan_in`` is ignored.

Test modes
~~~~~~~~~~

In both test modes both clocks run at 10 ns at every grade, and the scan ports take 2.5 ns of the period at each end. Mode ``shift`` holds ``scan_en`` and ``test_mode`` at 1. Mode ``capture`` holds ``test_mode`` at 1 and leaves ``scan_en`` free, since the tester switches it between shift and capture. ``scan_en`` drives the select pin of every scan flip-flop, the test enable of every clock gate and the gates in front of ``scan_out`` in both clock domains, so in mode ``capture`` it must arrive no earlier than 0 and no later than 2.5 ns after each of the two clocks. Both bounds are measured from the clock's arrival at a register near the mean of its tree, as the other port budgets are (Port timing).

The tester holds ``rst_n`` and ``cfg_rst_n`` steady in shift and in capture. ``test_mode`` takes each reset pin around its synchronizer to every register with a reset, to the clock gate enables and to the memory ports, so a reset edge during a test cycle reaches those pins at once. The test constraints bound each reset by one test period (10 ns) and give it no hold check.

The two clocks stay asynchronous in mode ``capture``. Its constraints time each domain on its own, with the register-port crossings bounded as in shift and no hold check between the clocks. A capture cycle must therefore pulse only one of the two clocks, or else the ``clk`` registers that are loaded from the ``cfg_clk`` registers ``u_cfg_port.request``, ``hold_we``, ``hold_addr`` and ``hold_wdata`` must be masked. At FF the ``cfg_clk`` registers are clocked 130 to 163 ps before the ``clk`` registers (run r47, Clock insertion delay and skew), so in a capture cycle that pulses both clocks on one edge those ``clk`` registers can take the new value instead of the old one, and a good part would fail its pattern (Braniewo BPU design review, Release 4.0.1).

Mode ``capture`` gives the same figures at every grade (run r49). Its worst setup is +3,542.9 ps at SS, from ``scan_en`` to ``scan_out[8]``, and its worst hold +9.0 ps at FF, the functional path from ``res_tag[3]`` to the snapshot register file, as in mode ``func``. Flip-flop to flip-flop paths in capture are those of mode ``func`` and the chain paths those of mode ``shift``. The ``scan_en`` paths alone hold +9.9 ps at FF, +15.5 ps at TT and +22.1 ps at SS, at select pins of ``small_table[3]`` row flip-flops, and their worst setup into a register is +5,455.8 ps at SS, at the test enable of a record row's clock gate. The net reaches 13,236 select pins, 1,444 clock gate test enables and the 9 ``scan_out`` gates through its input buffer and the buffers that the flow's repair placed on it, and no pin on it is over its slew or capacitance limit. ``make report-scan-enable`` lists the worst path of each kind.

Chains
~~~~~~

.. list-table::
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Scan flops
     - At ``scan_out``
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - ``clk``
     - 1,644
     - Unchanged
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - ``clk``
     - 1,644
     - Unchanged
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - ``clk``
     - 1,644
     - Unchanged
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - ``clk``
     - 1,645
     - Complement
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - ``clk``
     - 1,645
     - Complement
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - ``clk``
     - 1,644
     - Unchanged
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - ``clk``
     - 1,644
     - Unchanged
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk``
     - 1,642
     - Unchanged
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - ``cfg_clk``
     - 79
     - Complement

The lengths were counted on the final netlist of release 2.1 (run r28) by the chain trace of ``make check-scan``, which follows each chain from its output back to its input, and the shift simulation of the same target passed through all nine chains. The chains are stitched by location after placement, so their members and lengths change with each layout. Each scan flop inverts, so a chain of an odd length (chains 3, 4 and 8) gives at its ``scan_out`` the complement of the bit shifted in at its ``scan_in``, and every other chain passes it unchanged. The block of release 2.1 held 13,231 scan flops in all, the 13,160 functional registers and 71 spare flip-flops. On the layout of release 4.0 the chains were stitched again, and ``make check-scan`` passed its chain trace and its shift simulation through all nine chains (run r48). Its chain lengths were not copied into these notes. A full load of the ``clk`` chains takes 1,645 shift cycles, 16.45 us at 100 MHz, and the ``cfg_clk`` chain, shifted at the same time, takes 79.

The spare flip-flops are members of the ``clk`` chains like every other register, with their data input tied low (Spare cells). A metal-only change that uses one rewires only its data input and its output, so it changes neither the length nor the polarity of any chain.

Mode ``shift`` meets setup with +5.52 ns at the slow corner and hold with +9.0 ps at the fast corner at every grade (run r47). It met them with +5,553 ps and +9.9 ps in release 2.1 (run r28) and with +5,550.1 and +12.2 ps in release 2.0.

Spare cells
-----------

Release 4.0 places the provision of release 3.0 again by the same rules. Its final layout holds 68 clusters and 1,460 spare cells, 7 of the clusters doubled at the interface groups (3 at the lookup input registers, 2 at the prediction output registers, 1 at the register port decode and 1 at CONTROL and ID), and every interface register lies within 17.6 um of a doubled cluster of its group (``u_sum.prd_valid``). ``make check-spares`` passes on it (run r48). The figures of release 3.0 follow.

Release 3.0 places the provision of release 2.1 again: the same kinds in each cluster, the same rules of connection, the flip-flops clocked and in the scan chains, and every gate and tie cell dont_touch. Each interface group now has enough doubled clusters that every one of its registers lies within 25 um of one, so the final layout of run r36 holds 67 clusters, 59 full ones on the grid and for reach and 8 doubled (four at the lookup input registers, two at the prediction output registers, one at the register port decode and one at CONTROL and ID), with 1,465 spare cells, 2.67% of the 54,803 cells. The farthest interface register stands 20.0 um from a doubled cluster of its group (``u_sum.prd_tag[1]``), and the farthest CONTROL register 4.2 um. ``make check-spares`` passes on it. The figures that follow in this section are those of release 2.1.

The block holds 1,369 spare cells in 67 clusters, for later changes of metal and vias alone. The final netlist of release 2.1 holds 55,368 cells, fill, decap and tap cells aside, of which 53,999 are functional and 1,369 (2.47%) are spares. The spares take 147.40 um2, of which 1,168 RVT cells take 132.75 um2 and 201 LVT cells 14.65 um2. Neither the RTL nor the synthesized netlist contains them. The rules by which they are placed and connected are given in the Braniewo BPU design specification (Spare cells).

.. list-table::
   :header-rows: 1

   * - Clusters
     - Number
     - Place
   * - Grid
     - 53
     - Points of a grid of 12 columns and 6 rows over the core, 19.44 um apart, outside the macros and their halos. A point inside a placement region is moved out past its nearest edge
   * - Interface
     - 4
     - One doubled cluster beside each group of interface registers: the lookup inputs, the prediction outputs, the register port decode, and CONTROL and ID
   * - Added
     - 10
     - Wherever a functional cell stood more than 22 um from a cluster after global placement

Every functional cell stands within 25 um of a full cluster, at most 22.5 um from its centre to the cluster's centre. Each interface group has at least twice the cells of the change of release 1.1, kind by kind, within 25 um of its middle register. Each cluster holds the kinds below.

.. list-table::
   :header-rows: 1

   * - Kind in the name
     - Cell
     - Flavour
     - Full cluster
     - Interface cluster
     - Block
   * - ``sdff``
     - ``SDFHx1``
     - RVT
     - 1
     - 2
     - 71
   * - ``inv``
     - ``INVx1``
     - RVT
     - 3
     - 10
     - 229
   * - ``nand2``
     - ``NAND2x1``
     - RVT
     - 1
     - 2
     - 71
   * - ``nor2``
     - ``NOR2x1``
     - RVT
     - 1
     - 2
     - 71
   * - ``and2``
     - ``AND2x2``
     - RVT
     - 1
     - 4
     - 79
   * - ``or2``
     - ``OR2x2``
     - RVT
     - 1
     - 4
     - 79
   * - ``and3``
     - ``AND3x1``
     - RVT
     - 1
     - 4
     - 79
   * - ``and4``
     - ``AND4x1``
     - RVT
     - 1
     - 4
     - 79
   * - ``ao22``
     - ``AO22x1``
     - RVT
     - 1
     - 2
     - 71
   * - ``oa21``
     - ``OA21x2``
     - RVT
     - 1
     - 2
     - 71
   * - ``xor2``
     - ``XOR2x1``
     - RVT
     - 1
     - 1
     - 67
   * - ``buf``
     - ``BUFx12f``
     - RVT
     - 1
     - 1
     - 67
   * - ``hold``
     - ``HB4xp67``
     - RVT
     - 1
     - 1
     - 67
   * - ``inv_lvt``
     - ``INVx1``
     - LVT
     - 1
     - 1
     - 67
   * - ``nand2_lvt``
     - ``NAND2x1``
     - LVT
     - 1
     - 1
     - 67
   * - ``nor2_lvt``
     - ``NOR2x1``
     - LVT
     - 1
     - 1
     - 67
   * - ``tielo``
     - ``TIELOx1``
     - RVT
     - 1
     - 1
     - 67
   * - All
     -
     -
     - 19
     - 43
     - 1,369

A spare is named ``spare_<cluster>_<kind>_<index>``, with the clusters ``c00`` to ``c66`` (for example ``spare_c12_nand2_0`` and ``spare_c55_inv_7``). The tie cell of a cluster is ``spare_<cluster>_tielo`` and drives the net ``spare_<cluster>_low``. Every gate input and the data input of every spare flip-flop is on that net, and every gate output is open. The spare flip-flops are clocked by ``clk`` on ordinary leaves of the tree, take ``scan_en`` at their scan enable and are stitched into the ``clk`` chains (Modes and scan). Sign-off therefore times them as registers at both grades, and none of its checks needed an exception for a spare. Every spare stands at a fixed legal site. ``make check-spares``, which ``make signoff`` runs on the final layout, fails on a spare that is missing, moved, of another cell or in a cluster of other kinds, and on any connection but its tie net, its clock leaf, ``scan_en`` and its chain.

A later metal-only change of the block uses these cells by rewiring metal and vias alone. It keeps the base layers, the pins, the outline and the pin positions of the LEF view, so the chip's floorplan and its connection to the block stay as they are. A spare flip-flop that such a change uses keeps its clock leaf and its place in its chain, so every chain keeps its length and polarity. The netlist, the parasitics and the timing models are written again from the changed layout. The setup slack at 1 GHz and the hold slack at FF that a change in each stage and unit must live with are given in the run records. The least are +26.8 ps of setup and +9.9 ps of hold, both at the read inputs of the snapshot register file ``u_snapshot.u_rf_0.u_rf`` from the resolve pins, and both are estimates because they end on a memory pin. Sign-off's frozen check, which compares a metal-only change with its base layers, does not apply to release 2.1, which changes them.

Hand-off views
--------------

``make views`` writes every view from the routed database of the block alone into ``build/bpu/views``. One session extracts the block and writes the LEF, the netlist and the SPEF, one session for each grade, mode and corner writes a standalone SDC, and one session for each corner writes its timing model. With several corners loaded in one session, a timing model would take the slow corner's clock to output into the fast view. The layout, the netlist, the parasitics and the timing models are the same at every grade and in every mode, and only the SDC files differ.

The views of release 4.0 (``make views`` and ``make check-views`` on the final layout with the extraction of run r47) add the standalone constraints of the 1.1 GHz grade. The LEF is byte for byte that of release 3.0. The Liberty models keep the 183 pins and the 340 timing arcs at each corner of release 3.0, and their values are those of the new layout, whose registers are clocked from 308.6 to 357.2 ps at SS (release 3.0: 307.6 to 361.7 ps). ``make check-views`` finds the models at most 0.53 ps optimistic on any arc against the routed block at each of the three grades (the setup of ``res_tag[4]`` at the slow corner), and the standalone constraints within 0.01 ps of the sources.

The views of release 4.0.1 add the standalone constraints of mode ``capture`` for each grade and corner, written like those of the other modes. The LEF, the netlist, the SPEF and the timing models are those of release 4.0. The timing models are written from the constraints of mode ``func``, which hold ``scan_en`` and ``test_mode`` at 0, so the models of release 4.0 carry no timing arc at either pin. In mode ``capture`` the chip and the tester hold ``scan_en`` to the budget of Port timing.

There is no timing model of mode ``capture``: ``scan_en`` is held to its budget in the capture constraints only, and the chip's test timing takes it from the standalone capture files. Those files also bound the paths from ``scan_en`` to ``scan_out`` between the two clocks by an extra maximum delay to the outputs, shortened by the reference register's clock arrival and written with its reason, because the source constraints' crossing bounds ignore clock latency and a standalone file that holds the arrival in its output delay would otherwise be optimistic (by 88.78 ps at the slow corner on this layout). ``make check-views`` (run r49) compares ``scan_en`` as two port groups, against ``clk`` and against ``cfg_clk``, and finds the capture files equal to the source constraints (0.00 ps in every group) at the three grades, with the worst ``scan_en`` hold at +22.07 ps at the slow corner and +9.91 ps at the fast corner against ``clk``. Over all modes the standalone files lie within 0.01 ps of the sources.

The views of release 3.0 (run r37) keep the outline of 237.6 x 120.96 um and the 185 pins of release 2.2 in the LEF, whose 183 signal pins stand where the pin plan of release 2.2 puts them, and the same pins in the Liberty models, with 340 timing arcs at each corner. Their values are those of the new layout. Its registers are clocked 22 to 34 ps later at SS, so the clock-to-output and the setup and hold arcs at the ports move by up to that much against release 2.2. The models of the two releases were not compared arc by arc. The models carry no power groups, as before, so the block's power is given under Power and in the Braniewo BPU design specification (Power recovery). ``make check-views`` finds the models at most 0.22 ps optimistic on any arc at SS and FF against the routed block with the sign-off extraction, and the standalone constraints within 0.00 ps of the source constraints, at both grades.

The views of release 2.2 (run r34) keep the outline, the 185 pins (183 signal pins, ``VDD`` and ``VSS``) and the obstructions of release 2.1 in the LEF, and the pins and arcs of release 2.1 in the Liberty models. Their values moved by at most 0.76 ps at the slow corner and 0.33 ps at the fast one, the largest on the clock-to-output of ``cfg_rdata``. ``make check-views`` finds the models at most 0.15 ps optimistic on any arc against the routed block and the standalone SDC within 0.00 ps of the source constraints at both grades.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - GDS
     - ``bpu.gds``
     - Cells' layouts merged with the routed block by ``make gds``. The memories are abstracts in the kit, so their cells are empty
   * - LEF
     - ``bpu.lef``
     - Abstract of the block for the chip floorplan, pins on M4 and M5, supply pins on M9
   * - Liberty, slow corner
     - ``bpu_slow.lib``
     - Timing model at SS, written from the standalone SDC of mode ``func`` of the 1 GHz grade without its ``set_driving_cell`` lines, so that no outside driver is counted into the arcs. The arcs do not depend on the period, so the model serves every grade. ``rst_n`` and ``cfg_rst_n`` carry no timing arc, and neither do ``scan_en`` and ``test_mode``, which that mode holds at 0
   * - Liberty, fast corner
     - ``bpu_fast.lib``
     - As the slow corner, at FF
   * - Netlist
     - ``bpu.v``
     - Final Verilog netlist with scan
   * - SPEF
     - ``bpu.spef``
     - Parasitics of the routed block, extracted from the final DEF with the rules, model and via resistance of sign-off. On the layout of run r25 it equals the SPEF of the sign-off run of each grade past its date line, which ``make check-views`` checks
   * - SDC, 1.1 GHz
     - ``bpu_1100_func_slow.sdc``, ``bpu_1100_func_fast.sdc``, ``bpu_1100_shift_slow.sdc``, ``bpu_1100_shift_fast.sdc``, ``bpu_1100_capture_slow.sdc``, ``bpu_1100_capture_fast.sdc``
     - As the 1 GHz files, with ``clk`` at 0.909 ns in mode ``func`` and the budgets of that grade
   * - SDC, 1 GHz
     - ``bpu_1000_func_slow.sdc``, ``bpu_1000_func_fast.sdc``, ``bpu_1000_shift_slow.sdc``, ``bpu_1000_shift_fast.sdc``, ``bpu_1000_capture_slow.sdc``, ``bpu_1000_capture_fast.sdc``
     - Standalone constraints for a plain timer: clocks, uncertainty, numeric port delays as the block was closed, drivers and loads, case analysis, the exceptions with their reasons, and the derates. The files of mode ``capture`` also give ``scan_en`` its input delay against each clock
   * - SDC, 800 MHz
     - ``bpu_func_slow.sdc``, ``bpu_func_fast.sdc``, ``bpu_shift_slow.sdc``, ``bpu_shift_fast.sdc``, ``bpu_capture_slow.sdc``, ``bpu_capture_fast.sdc``
     - As the 1 GHz files, with ``clk`` at 1.25 ns in mode ``func`` and the budgets of that grade

The LEF view of release 2.1 keeps the outline and every pin of release 2.0, with the same layers and shapes, so a chip floorplan made with the LEF view of release 2.0 still holds. The timing models of release 2.1 are written from the layout of release 2.1. They hold the same pins and arcs as those of release 2.0, and only the values follow the new layout: at the slow corner the table entries move by up to 44 ps on setup, 38 ps on hold and 93 ps on clock to output (``prd_taken``), and the clock tree paths by up to 23 ps, and at the fast corner by up to 21, 18, 28 and 6 ps. A chip that timed its top with the models of release 2.0 must time it again with those of release 2.1.

The source constraints give the port budgets against the clock arrival at a register near the mean of the tree. The standalone files turn each into a number from the clock pin, which holds that register's clock arrival at the file's corner (the late arrival for ``-max``, the early one for ``-min``), so there is one file per grade, mode and corner. On r25 the reference register of ``clk`` is clocked at 305.1 ps early and 361.5 ps late at SS, derated. ``make check-views`` times the final netlist with the sign-off extraction under the source constraints and under each standalone file, with a timer that picks the reference register as sign-off does. On the layout of release 2.1 (run r28) the standalone files give the same worst slack of each port group as the source constraints within 0.00 ps, at both corners, in both modes and at both grades (within 0.01 ps on release 2.0). The standalone files are written by the same timer as sign-off, so both take their budgets from the same reference register. In release 1.2 they were written in the place-and-route tool, which picked another register near the mean, and differed from the source constraints by up to 4.3 ps at the slow corner and 1.8 ps at the fast corner.

The timing models and the SPEF view come from the same extraction as sign-off. The place-and-route tool's own extraction, which the flow's reports use, gives the routed block about 12% more wire capacitance and is not used for the views. ``make check-views`` times every port of mode ``func`` on the routed block with the sign-off extraction and on the model, under the model's own constraints, and fails where a model arc is more than 1 ps optimistic. On the layout of release 2.1 (run r28) the models are at most 0.15 ps optimistic on any arc at either corner (setup at ``lkp_tag[4]`` at SS), against 0.22 ps on the layout of release 2.0. They are up to 3.1 ps pessimistic for setup (``res_mispredict`` at FF), up to 6.3 ps pessimistic for hold (``cfg_req`` at SS), and within 0.8 ps on clock to output. The chip therefore needs no hold margin at the block's ports for the models beyond 0.15 ps. The clock to output arcs hold no derate, so the chip applies its own to the block.

The Liberty models hold no timing arc at ``rst_n`` and ``cfg_rst_n``. Both resets are asynchronous and pass a two-flop synchronizer on their own clock inside the block, and a setup arc against the clock, which the models of releases 1.0 and 1.1 carried, took off the clock arrival at the synchronizer and was up to 307 ps optimistic against the block's own bound. The chip bounds each reset by a maximum delay to the block's pin that ignores clock latency, with no hold check, and does not time it against ``clk`` or ``cfg_clk``. Inside the block the path from the pin to the first register of the synchronizer takes 55.9 ps for ``rst_n`` and 22.6 ps for ``cfg_rst_n`` at the slow corner, and 28.1 ps and 11.9 ps at the fast corner, from an ideal edge at the pin, and that register's setup time is 44.6, 35.7, 20.9 and 17.7 ps in the same order (run r28). The block's own constraints bound the pin to the synchronizer by one ``clk`` period, 1,000 ps at 1 GHz and 1,250 ps at 800 MHz, and the standalone SDC files of each grade keep that bound.

The routed block is also written as DEF by ``make final``, and the SDC sources of each mode are in ``constraints/``.

Estimates
---------

The memories have typical-only timing views, and their power is the specification's planned power. Every figure below rests on one of these, so each is an estimate. Figures of earlier releases in these notes rest on the same views and are estimates too.

.. list-table::
   :header-rows: 1

   * - Figure
     - Where
     - Rests on
   * - Setup slack at the slow corner, mode ``func`` (r47): +27.9 ps at 1.1 GHz, +69.4 ps at 1 GHz, +183.4 ps at 800 MHz
     - Release 4.0 and its speed bins, Open items
     - Memory timing views: every path into and out of the SRAMs and register files
   * - Setup slack at the typical and fast corners, mode ``func`` (r47): +123.1 and +172.2 ps at 1.1 GHz, +164.6 and +213.7 ps at 1 GHz, +278.6 and +327.7 ps at 800 MHz
     - Release 4.0 and its speed bins
     - Memory timing views
   * - Hold slack +9.0 ps at the fast corner, +24.2 ps at TT and +35.1 ps at SS, at every grade (r47)
     - Release 4.0 and its speed bins, Modes and scan, Open items
     - Memory timing views, on the paths into the memories
   * - Setup slack +5.52 ns at the slow corner, mode ``shift`` (r47)
     - Modes and scan
     - Memory timing views
   * - Setup slack +3.54 ns at the slow corner and hold +9.0 ps at the fast corner, mode ``capture``; ``scan_en`` hold +9.9 ps at FF (r49)
     - Modes and scan
     - Memory timing views
   * - Clock insertion delay and skew at every corner
     - Clock insertion delay and skew
     - Memory timing views, through the clock pin load of the ten macros
   * - Liberty views at the slow and fast corners
     - Hand-off views
     - Memory timing views, on every arc through a memory
   * - Power on the workload, 72.23 mW at 1.1 GHz, 65.78 mW at 1 GHz and 52.89 mW at 800 MHz (r47)
     - Release 4.0 and its speed bins, Power
     - Planned power of the memories
   * - Static drop ``VDD`` 2.09% and ``VSS`` 1.71% at 1.1 GHz (r46), 1.91% and 1.56% at 1 GHz, 1.53% and 1.25% at 800 MHz (r48)
     - Release 4.0 and its speed bins, Power
     - Planned power of the memories
   * - Reserve for a metal-only change, at least +27.9 ps of setup at 1.1 GHz and +69.4 ps at 1 GHz on every stage, +9.0 ps of hold at FF (r47)
     - Release 4.0 and its speed bins, Open items
     - Memory timing views, on the read inputs of ``u_snapshot.u_rf_0.u_rf``
   * - Every drop of the feed-pattern table and of the calibration table, and the feed study at 1.1 GHz
     - Supply connection
     - Planned power of the memories, as the sign-off analysis counts it
   * - Drop during the reset walk at 1.1 GHz, at most ``VDD`` 1.91% (2.43% scaled) and ``VSS`` 1.84% with the bound (r46)
     - Drop during the reset walk
     - Planned power of the memories, scaled by the walk's activity with a bound on the write energy

Open items
----------

* At 1.1 GHz every stage keeps at least +20 ps of setup at SS (least +27.9 ps), which is less than a metal-only change of the size of release 2.2 takes, so such a change may move parts out of the 1.1 GHz bin until the next base layers (Release 4.0 and its speed bins). The input budgets at SS move by a few ps with any change of the layout, since about 1,000 registers lie within 0.5 ps of the mean clock arrival that sets them.
* At all three grades the worst setup and the worst hold lie on the read enable and address of ``u_snapshot.u_rf_0.u_rf`` from the resolve pins (+27.9 ps of setup at 1.1 GHz, +9.0 ps of hold at FF). The memory's timing view is typical-only, so both are estimates. The branch unit must deliver a resolve by 494.5 ps after the clock edge at 1.1 GHz and by 544 ps at 1 GHz (Port timing).
* Every skew figure holds a gap of about 22 ps at SS between the early and the late arrival at a single register clock pin, from the capacitance ranges of the cell libraries (Clock insertion delay and skew). The bound of 52.7 ps at SS was taken from a figure of the same check and holds the gap too.
* The gate on the update queue leaves the fields of free queue slots as they were, so the address at a disabled large-table bank differs from release 2.2 in cycles without an access. No read or write sees it, and the bench agrees, but the equivalence checker proves the block equal to release 2.2 only with that gate held open.
* The static drop was judged with the project's own feed points on the M9 straps, not with the chip's bump map. The feed and reset-walk studies were run again on release 4.0 at 1.1 GHz (Supply connection, Drop during the reset walk), with the feed study's ``VDD`` figures scaled as before, and not at its two slower grades, whose power is lower.
* The drop during the reset walk rests on a reading of the planned power as one lookup a cycle and on a bound for the write energy, since the memory views give neither.
* The scan shift check is a zero-delay simulation. The capture cycle is timed as mode ``capture`` from release 4.0.1 on, with the clocks asynchronous, so the test rule on pulsing the two clocks (Modes and scan) is the tester's to keep and no check of the block covers it.
* Mode ``capture`` passes at every grade with +9.9 ps of ``scan_en`` hold at FF, the least margin of a test path. The flow still repairs the ``scan_en`` paths only as the functional and shift constraints see them, so a later layout or metal-only change must be timed in mode ``capture`` before it is released.

Release 3.0 left the register skew at SS open (54.1 ps against 52.7 ps), and release 4.0 closed it with trims of the clock tree's tails, the last of them on the extracted block (48.6 ps).

Release 2.2 left these open, and release 3.0 closed them: the early end of the tree, the reach of ``u_regs.threshold[0]`` and of the prediction output registers from their doubled clusters (8 doubled clusters now stand at the interface groups, every register within 20.0 um of one of its group), the spare kinds used by the change of 2.2 (the provision of 2.1 is placed again whole), and the two-step proof of the changed RTL (the final netlist of 3.0 is proved against its own RTL by sign-off's equivalence checks).
