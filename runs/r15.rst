Run r15: release 1.0 from a clean checkout
==========================================

Run r15 is the clean-checkout rebuild of the release commit aaa6a11. The repository was cloned, ``build/`` was
linked to an empty folder, and ``make signoff SIGNOFF_FLAGS="--release -v" THREADS=8`` rebuilt the block from
synthesis to GDS, ran the whole sign-off with the release bars and then the project's own checks and reports.
``make views`` followed in the same checkout.

Changes since r14
-----------------

The die and core are now settings of the floorplan (die 237.6 x 120.96 um, core margin 2.16 um), where the
core used to be derived from each synthesized netlist at 53% utilization. The floorplan check still reports
the starting utilization of the synthesized netlist against 53%, so a change of synthesis that moved the area
would now fail the check instead of moving the outline. The limits gained a goal on the die area
(28,739 to 28,741 um2).

The post-route repair of the routing stage used a command of one place-and-route tool only. It was replaced by
an ECO stage on the routed block (``flow/eco.tcl``), written with OpenROAD's commands. The stage extracts the
routed block and compares setup, hold, slew, capacitance and fanout with its margins (0 ps setup, 5 ps hold).
Where something misses, it removes the fill, repairs, legalizes, lists every added, resized or moved cell,
strips the wires of every touched net, routes them again incrementally, fills and extracts again.

On this layout the stage found nothing to repair::

    eco before: setup 40.6 ps, hold 7.8 ps, slew 0, capacitance 0, fanout 0
    eco: nothing to repair against setup margin 0 ps and hold margin 5 ps

The repair branch was tried once on the same routed block with a hold margin of 12 ps, in a scratch build.
It added 1,119 buffers, resized 342 cells and rerouted 664 nets, the router ended with 0 markers, and the
flow's hold slack rose from +7.8 to +15.0 ps with setup unchanged at +40.6 ps. A second run of that trial at
8 threads gave the same changes and the same DEF. The committed margin stays at 5 ps, since sign-off already
passes hold with +9.9 ps at the fast corner.

Synthesis now starts with the macro list check, the sign-off configuration lists four faults of the rebank,
``make signoff`` also runs the clock insertion check and the two timing reports, and ``make views`` writes a
standalone SDC for each mode and corner.

Result
------

The rebuilt floorplan, placement, clock tree, routed, ECO and final DEFs and the final netlist are identical
to those of r14, so every layout figure of r14 stands. ``make signoff`` ended with exit 0 after 1,481 s, of
which the flow from synthesis to GDS took 80 s, the sign-off command 15 minutes and the project's own checks
and reports about 9. ``make views``
then took 17 s. The verdict lines and the own checks are in ``signoff_r15.txt``::

    PASS  faults       4 of 4 items passed, 55 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS bpu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

With the release bars applied, nothing was open and the four project faults were caught: the bank select on
the wrong column bit by ``test=bank``, the two-cycle move to front by ``test=loop``, the late restore by
``test=repair``, and the 256x128 table by the macro list check. The SLVT share, the floorplan and scan targets,
the scan shift through all nine chains, the four-state outputs after reset and the clock insertion at SS, TT
and FF all passed.

=========  ======  =====================  =====================
Mode       Corner  Setup (ps), r14 / r15  Hold (ps), r14 / r15
=========  ======  =====================  =====================
func       SS      +47.7 / +47.7          +30.1 / +30.1
func       TT      +198.0 / +198.0        +18.9 / +18.9
func       FF      +268.0 / +268.0        +9.9 / +9.9
shift      SS      +5,592.3 / +5,592.3    +30.1 / +30.1
shift      TT      +5,711.5 / +5,711.5    +18.9 / +18.9
shift      FF      +5,779.7 / +5,779.7    +9.9 / +9.9
=========  ======  =====================  =====================

TNS is 0 in every mode and corner. Every figure of the record check lay within 2% of ``signoff.csv``, and no
figure moved, so the file was not renewed. The worst setup path is still ``res_tag[0]`` to
``u_record.restore_fields[0]`` and the worst hold path ``scan_in[8]`` to ``u_cfg_reset_sync.stage_1``.

The two timing reports of ``make signoff`` are kept as ``stages_r15.txt`` (the slack of each risk and pipeline
stage, which the README tabulates) and ``exceptions_r15.txt`` (the endpoints under each exception, which the
specification tabulates). In mode ``func`` 367 of 28,276 timed endpoints lie under an exception and none of them
on a path launched and captured by one clock. In mode ``shift`` 10,080 of 28,285 do, nearly all under the
reset bounds that ``test_mode`` takes to every register with a reset.

Not checked
-----------

Timing and power through the memories rest on their typical-only views and planned power. The scan shift
check is a zero-delay simulation, and no capture cycle is timed. The drop during the reset walk was not
analysed. The exception report counts endpoints correctly for exceptions given by ports and clocks, as all of
this design's are, but found no endpoints for a trial false path given from a register's clock pin, which its
same-clock test still refused.
