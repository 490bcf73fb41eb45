Braniewo BPU integration notes
==============================

The Braniewo BPU is the conditional branch direction predictor of one core, a flat ASAP7 block named ``bpu`` that runs at 800 MHz. It takes lookups from the fetch unit and resolves from the branch unit on its west edge, and gives its predictions to the fetch target queue on its east edge. A register port on its own clock and the test pins enter from the north. The outline is 2:1 with the long side from west to east. Port behaviour is given in the Braniewo BPU interface and is not repeated here.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Domain
   * - ``clk``
     - 1.25 ns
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

Both resets are active low and may be driven asynchronously. Each passes a two-flop synchronizer in its own domain on assertion and on release, so both clocks must run while their reset is low, and the minimum lengths count cycles of a running clock. ``cfg_rst_n`` in particular relies on ``clk`` running, so that the ``clk`` side can drop an acknowledge in flight. The ``rst_n`` length covers a walk that writes zero into every row of the eight SRAMs, every small-table entry and every history entry, one row per cycle for 256 cycles, with all eight RAMs enabled in every cycle of the walk. Either reset may be applied alone, and the interface states what each does to the other domain. In mode ``shift`` the synchronizers are bypassed and both reset pins act directly.

Port timing
-----------

The budgets below are the specification's and are held by the constraints of each mode. Inputs are driven by a ``BUFx2_ASAP7_75t_R`` and outputs see 5 fF. Minimum input and output delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
     - Edge
   * - ``lkp_valid``, ``lkp_pc[47:0]``, ``lkp_type[1:0]``, ``lkp_tag[5:0]``
     - ``clk``
     - 500 ps input delay
     - West
   * - ``res_valid``, ``res_tag[5:0]``, ``res_taken``, ``res_mispredict``
     - ``clk``
     - 680 ps input delay
     - West
   * - ``prd_valid``, ``prd_taken``, ``prd_conf[9:0]``, ``prd_tag[5:0]``
     - ``clk``
     - 620 ps output delay
     - East
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - ``cfg_clk``
     - 4 ns input delay
     - North
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - ``cfg_clk``
     - 4 ns output delay
     - North
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 2.5 ns in and out, mode ``shift``
     - North
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``cfg_clk``
     - 2.5 ns in and out, mode ``shift``
     - North
   * - ``rst_n``, ``cfg_rst_n``
     - Asynchronous
     - 1.25 ns to the synchronizer in mode ``func``
     - North
   * - ``scan_en``, ``test_mode``
     - Static
     - Held for the mode
     - North

Every output leaves a register, and the prediction registers stand at the east edge. The resolve pins are grouped on the west edge at the height of the snapshot register files, with the lookup pins above them. Pins are on M4 on the west and east edges and on M5 on the north edge.

Power
-----

The block has one supply, ``VDD`` and ``VSS``, with its supply pins on the M9 straps. M8 and M9 carry power only, signals use M1 to M7, and the chip grid connects to the block at its M9 straps. The block's grid is designed for a static drop within 3% per rail, counting 2.0 mW for each of the eight ``fakeram_256x64`` macros and 0.8 mW for each of the two ``fakeregfile_64x64`` macros. In the chip the drop of the chip grid adds to the block's, so the chip's share of the budget is set with this 3% in mind. During the reset walk all eight RAMs write in every cycle, whereas a lookup enables one bank per table.

Modes and scan
--------------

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
     - Scan shift at 100 MHz on both clocks

Scan is full, with eight chains on ``clk`` (``scan_in[7:0]`` to ``scan_out[7:0]``) and one on ``cfg_clk`` (``scan_in[8]`` to ``scan_out[8]``). No chain crosses between the clocks. ``scan_en`` is the test enable of every integrated clock gate, and ``test_mode`` takes the reset pins around their synchronizers. In functional mode both pins are held at 0 and ``scan_in`` is ignored.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - Netlist
     - ``make final``
     - Final Verilog netlist with scan
   * - SPEF
     - ``make final``
     - Parasitics of the routed block
   * - SDC
     - ``make final``
     - Constraints of mode ``func`` as the layout was closed. The sources by mode are in ``constraints/``
   * - DEF
     - ``make final``
     - Routed block
   * - GDS
     - ``make gds``
     - Cells' layouts merged with the routed block. The memories are abstracts in the kit, so their cells are empty
   * - LEF
     - ``make views``
     - Abstract of the block for the chip floorplan
   * - Liberty, per corner
     - ``make views``
     - Timing model of the block at the slow and fast corners, each written in a session with that corner alone and with the inputs undriven, so that no outside driver is counted into the arcs

Open items
----------

* The block signs off with the sign-off command's whole run (SIGNOFF PASS, run r14 in the run records), with +47.7 ps of setup slack at the slow corner and +9.9 ps of hold slack at the fast corner. Figures that involve the memories rest on their typical-only timing views and planned power, and are estimates.
* The static drop was judged with the project's own feed points on the M9 straps, not with the chip's bump map.
