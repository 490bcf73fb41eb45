Braniewo BPU design review
==========================

The Braniewo BPU is released as version 4.0.1: the layout of release 4.0 (commit f217350), signed off at 1.1 GHz (level ``bpu_1100``), 1 GHz (``bpu_1000``) and 800 MHz (``bpu``), with the stuck-at capture cycle timed as a third mode, the testbench's listed weaknesses closed and the hand-off documents. Its figures come from runs r49 and r50 and the release run r51, and those of the layout from runs r47 and r48 of release 4.0. This document lists the findings of the review of each release's plan and those found while each release was built, with the fix and the test of each.

The architecture plan was reviewed against the requirements before design work began, and the specification was reviewed again after the trainer, the resets and the interface rules changed. Each finding below is a case that fails on the text as it then stood. Rows R1 to R10 and S1 to S9 come from the review of the plan of release 1.0. Rows C1 to C4 were found by reading the plan and the requirements, and rows N1 to N8 by working cases cycle by cycle through the Braniewo BPU design specification and the Braniewo BPU interface. These two documents are cited below as the specification and the interface. None of the cases was simulated. The last column names the testbench run that covers a finding by its plusargs, or the check that does, and says "planned" where that test does not yet exist. The findings of later releases follow in a section for each release.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1. With tags freed out of order, one branch waits on a miss while the other 63 tags rotate. About 235 pushes later the 256-entry history buffer has overwritten its 64-entry window, so its repair and its training read corrupt history.
     - High
     - Tags are allocated in ring order and never while their branch is unresolved (interface, Interface rules 1 to 3), so at most 63 lookups follow an unresolved branch. In the specification.
     - ``test=history``, and the window check in every run
   * - R2. A trained word in bank 1 waits for a lookup in bank 1 and passes under a lookup in bank 0, so two streams that differ only in column bit 3 give different ``prd_conf``, which a flat model cannot follow.
     - High
     - A large-table access takes only a cycle with no valid lookup in cycle 1 and reads and writes the whole row in both banks. Every rule is stated per table (specification, Training). In the specification.
     - ``test=bank``, ``test=workload``
   * - R3. A one-branch loop fetched in every cycle never lets its large-table update reach the port, and the single trainer holds every other pending update behind it until tag reuse drops them.
     - High
     - Small-table updates commit at a fixed step and large-table updates wait in a queue of four per table (specification, Training). Under full traffic the large tables still do not train, as before the rebanking. In the specification, with the remaining limit in N8.
     - ``test=starve``
   * - R4. A younger branch on the wrong path of an older mispredict resolves mispredicted one cycle later, still has its predicted bit, repairs the history back onto the wrong path and is trained.
     - Medium
     - A repair clears the state of every tag from the repaired one plus 1 up to the retire pointer minus 1 (specification, Repair). In the specification.
     - ``test=repair``
   * - R5. ``cfg_req`` arrives early and ``cfg_wdata`` late within the 4 ns budget, the synchronized request reaches ``clk`` before the data settles, and THRESHOLD loads a wrong value. A ``cfg_rst_n`` with the request high is invisible to the ``clk`` side.
     - Medium
     - The port's inputs are captured in ``cfg_clk`` registers, only request and acknowledge cross through synchronizers, the held buses are bounded by one ``clk`` period, and each reset's effect on a transfer is stated (interface, Register port and Resets). In the specification.
     - ``test=regport``, ``test=transfer_reset``, and the sign-off crossings check
   * - R6. A mispredicted loop exit restores the loop count from before its own lookup, and the count seen by each iteration shifts with fetch bubbles.
     - Medium
     - Both backward-branch counters are updated in cycle 1 from the PC and type, recorded after the update and restored exactly (specification, Recency stack and counters). In the specification.
     - ``test=loop``
   * - R7. At a quarter of the core width the west region holds about 3,700 um2 of cells in 6,160 um2, near 74% with clock gates and hold buffers, against 53% overall.
     - Medium
     - The west region takes about a third of the width and the macro region about 100 um, and region widths are derived from unit areas at the first synthesis (specification, Floorplan). In the specification.
     - The placed block of run r14 starts at 52.2% overall and routes with no overflow (run records). On the final layout of release 2.0 the west region is 48.6% full after placement (specification, Speed grades)
   * - R8. Each small table needs at least about 1,016 cells, the two history reads about 6,000 and the record reads and writes about 3,600, all above the plan's budget, and hold and macro-input buffers appear only after the clock tree.
     - Medium
     - The unit budget is corrected, cells are counted on the synthesized netlist, and the first synthesis decides N. In the plan.
     - Cell count per module at the first synthesis, and N = 16 chosen from it (run records, first synthesis)
   * - R9. The outline was derived from the Liberty macro area and minimum cell areas. The LEF footprints are 6,086 um2 and a realistic mix gives about 8,000 um2 of cells, so the 222 by 111 um core would run at 55 to 58%.
     - Medium
     - The core is planned near 232 by 116 um, and the floorplan derives it again from the area of the scan netlist. In the specification.
     - ``make check-floorplan`` (utilization)
   * - R10. At N = 12 the small tables are about a third of the cell area, and the eight SRAMs are the largest single item, so the small tables do not set most of the area.
     - Low
     - None to the design. The requirements' figure is an estimate, and N is used as the knob for the cell count.
     - Cell count per module at the first synthesis (run records, first synthesis)
   * - S1. The resolve path to the snapshot read address has about 490 ps after the input delay, uncertainty and setup, not 570 ps.
     - Low
     - The budget is corrected and the register files stand within 30 um of the resolve pins (specification, Sizes and margins). In the specification.
     - Whole sign-off of run r14: the worst setup path in mode ``func`` at the slow corner runs from ``res_tag`` to the record's restore fields, with +47.7 ps
   * - S2. A lookup reads 4 + N weights, one per table.
     - Low
     - Corrected (specification, introduction). In the specification.
     - Every run (predictions against the model)
   * - S3. After a mispredict the fetch unit must present only corrected-path lookups from the next cycle on.
     - Low
     - Interface rule 2. In the specification.
     - Every run (rules 1 and 2 asserted on the fetch model)
   * - S4. A resolve and a lookup that reuses its tag can meet in one cycle, with no order given.
     - Low
     - The resolve applies first and the reuse then clears the tag (interface, Where requests meet). Rule 3 now keeps the case out of legal traffic (C3). In the specification.
     - Every run (rule 3 asserted on the fetch model). The same-cycle case itself is not driven
   * - S5. A gated row would keep its old contents through reset.
     - Low
     - Reset opens every entry clock gate (specification, Reset). In the specification.
     - ``test=reset``, ``test=bank``, ``test=loop`` (resets after training, predictions against the model)
   * - S6. With ``scan_en`` tied off in optimization, shift paths through clock gates are neither timed nor hold-repaired.
     - Low
     - The flow leaves ``scan_en`` free while it optimizes. In the plan.
     - Whole sign-off of run r14, mode ``shift``: setup +5.59 ns at the slow corner, hold as in ``func``
   * - S7. The ``clk`` cycle in which a register write takes effect is not given.
     - Low
     - A THRESHOLD write in cycle W applies to predictions delivered from W + 2, a CONTROL write to resolves from W + 1 (interface, Where requests meet). In the specification.
     - ``test=regport``, ``test=random,seed=1`` to ``3``
   * - S8. The first cycle after each reset in which each port accepts a transfer is not given.
     - Low
     - The first transfers accepted are those sampled at the third edge that samples the reset high (interface, Resets). In the specification.
     - ``test=reset``, ``test=transfer_reset``
   * - S9. Whether a resolve in the cycle that sets the predicted bit counts is not given.
     - Low
     - A resolve is accepted only once the predicted state is set, which rule 4 matches (interface, Resolve). In the specification.
     - Every run (rule 4 asserted, resolves from the prediction cycle on)
   * - C1. A late resolve of a branch squashed by a repair arrives after the corrected path has reused its tag and is applied to the new branch.
     - High
     - Resolves of squashed branches arrive by R + 5, and the reused tag is first predicted at the end of R + 6 (interface, rule 5). The testbench asserts the rule on its branch-unit model. In the specification.
     - ``test=repair``
   * - C2. An asynchronous reset assertion into flip-flops with synchronous reset clears part of the register port a cycle before the rest, so a half-cleared request can cross.
     - Medium
     - Both resets are synchronized on assertion and on release, and their synchronizer cycles are added to the minimum lengths, 260 ``clk`` and 4 ``cfg_clk`` cycles (interface, Resets). In the specification.
     - ``test=transfer_reset``
   * - C3. A tag reused in its own resolve cycle makes the range of tags younger than a mispredicted branch ambiguous, so a repair may clear the new branch or keep a wrong-path one.
     - Medium
     - A tag is reused only from the cycle after its resolve (interface, rule 3), and the repair clears up to the retire pointer. In the specification.
     - Every run (rule 3 asserted on the fetch model, including a reuse in the resolve cycle)
   * - C4. Branches on the wrong path of an older mispredict that resolve before it set their pending bits and are trained.
     - High
     - The trainer serves tags in ring order through the retire pointer, only when every older tag has resolved and retired (specification, Training). In the specification.
     - ``test=history``
   * - N1. In a repair cycle R, a wrong-path lookup in its cycle 1 reuses the tag at the retire pointer, whose resolved branch is pending. One reading of "squashed from the end of cycle R on" drops that branch and counts it in DROPPED, the other keeps it and trains it later, so model and RTL can disagree on DROPPED, TRAINED and the retire pointer.
     - Medium
     - The lookups in flight make their changes at the edge that ends R and are squashed after it. The younger clear and the restore at R + 1 undo them (specification, Repair, and interface, Resolve). In the specification.
     - ``test=repair``. In three rounds, with the trainer in step 2, in step 3 and idle in cycle *R*, the reusing lookup dropped the pending tag, DROPPED grew by exactly 1 and TRAINED by the count that the specification gives, in the design as in the model
   * - N2. A read whose acknowledge has entered the ``cfg_clk`` synchronizer when a ``rst_n`` reset takes effect completes with ``cfg_rdata`` taken from the cleared read-data register (ID reads 0), and the access is not repeated.
     - Medium
     - The ``clk`` side's held read data is kept through ``rst_n``, and both outcomes at that boundary are stated (interface, Resets). In the specification.
     - ``test=transfer_reset``
   * - N3. The reset assertion is not given at the ports. The prediction registered just before the reset takes effect is delivered while the domain is in reset, and the lookups sampled in the five edges before the reset clears the pipeline are accepted but never predicted.
     - Medium
     - The assertion edges are given as the release edges are, with the outputs 0 from the third edge that samples the reset low (interface, Resets). In the specification.
     - ``test=reset``, ``test=transfer_reset``
   * - N4. The walk's row counter has no reset value, so in a four-state simulation it stays unknown, no table row is written and the first prediction after reset is unknown.
     - Medium
     - The counter is cleared while the domain is out of reset, and four-state runs start with ``rst_n`` high for three edges (specification, Reset, and interface, Resets). In the specification.
     - Every run in the four-state simulator (``make bench-four-state``)
   * - N5. A ``cfg_rst_n`` that drops a waiting request within two ``clk`` cycles after the ``clk`` domain leaves reset still lets the write through its synchronizer, and it is performed without acknowledge, against "if the ``clk`` domain had not yet performed the access, it never does".
     - Low
     - Such a request may still be performed once without acknowledge, and the interface states both outcomes (interface, Resets). In the specification.
     - ``test=transfer_reset``. With ``cfg_rst_n`` clearing the waiting write at ``clk`` edges 1 to 8 after the release, the write was never performed for edges 1 to 3, and performed once, whole and without ``cfg_ack``, for edges 4 to 8, in the design as in the model
   * - N6. A ``rst_n`` in mid-traffic leaves branches unresolved. Rule 1 then requires their tags after release while rule 3 forbids them, and a late resolve of an old branch is taken as the new owner's.
     - Low
     - Interface rule 6: a ``clk`` reset ends every branch presented before it, and none of them is resolved afterwards. In the specification.
     - ``test=reset``
   * - N7. Rule 3 counts a squashed branch as resolved at the repair and rule 5 allows its late resolve, which rule 4 ("resolved at most once") then forbids.
     - Low
     - Rule 4 applies to branches that are not squashed, and a squashed branch may receive one late resolve that the block ignores. In the specification.
     - ``test=repair``, ``test=random,seed=1`` to ``3``
   * - N8. With lookups in every cycle and every branch to be trained, the queues stay full and empty only at tag reuse, so the trainer starts about 4 updates per 64 lookups and the small tables train on about one branch in sixteen.
     - Low
     - The trainer starts every pending update at the retire pointer. A full queue takes no entry for it, and LARGE_SKIPPED counts the update (specification, Training). The small tables then train at one update every four cycles under full traffic. In the specification.
     - ``test=starve``

Release 1.1
-----------

The change of release 1.1 (CONTROL.PREDICT_DISABLE and the revision in ID) was reviewed against the interface, the specification and the Braniewo BPU integration notes, and against the changed RTL, by working cases cycle by cycle. These held: a CONTROL write with a lookup in every stage, where the bit first gates the lookup sampled at the end of *W* - 4, delivered in *W* + 2, with the same bit at the pins and in the history push; the bit changed between a branch's prediction and its resolve, and repairs of branches predicted with the bit set among younger ones with it clear and the reverse, since the restore takes ``res_taken`` and never the bit; a repair in *W*, *W* + 1 and *W* + 2; squashed lookups; mispredicting resolves in consecutive cycles in both orders; the trainer's window, which holds the delivered directions that the lookup hashed; the crossing of ``hold_wdata[1]`` under the existing bound; and the write's own acknowledge, which returns CONTROL before the write. The write timing and the case of P1 were also run in a short directed simulation of the changed RTL, outside the testbench. The rows below are the findings, none of which needs a change to the RTL.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1. With the bit set, tags 3 and 5 are delivered not taken and both are taken. The branch unit resolves tag 5 first, as the interface allows. Its repair leaves the slot of tag 3 at not taken until tag 3 resolves, so the history does not then hold "the true directions of every branch up to the resolved one" (specification, Prediction disable). "Every mispredicting resolve repairs it to the true path" (integration notes, Revision and bring-up) fails in the same case, and also for the resolve of a younger tag that an older repair has already cleared, which is ignored.
     - Low
     - None to the design, which behaves as in release 1.0. The text should say that a repair restores the directions that the core fetched, with the resolved branch corrected to ``res_taken``, and that an older branch still unresolved keeps its delivered direction until its own repair. Fixed in the interface (Prediction disable), the specification (Prediction disable) and the integration notes (Revision and bring-up).
     - ``test=repair`` (pairs resolved younger first with the bit set, history against the model)
   * - P2. The specification (Branch record and tag state) says that the prediction writes its direction into the record. The RTL and the reference model keep none, and the section Prediction disable lists the record's fields without it. A model written from the first text must choose between the sign of the sum and the delivered direction, and the second would make the record depend on the bit, against the interface (Prediction disable).
     - Low
     - The direction was removed from the record's fields in the specification (Branch record and tag state).
     - Every run (record fields of the model and the RTL agree)
   * - P3. With CONTROL at 0x00000003, a ``rst_n`` reset clears PREDICT_DISABLE and zeroes every weight, so each prediction after it has a sum of 0 and is delivered taken until CONTROL is written again, the opposite of the bring-up setting. The integration notes (Revision and bring-up) do not mention the reset.
     - Low
     - None to the design, since the reset value is given (interface, Registers). The integration notes should say that a ``clk`` reset clears the bit, and that a CONTROL write requested while ``rst_n`` is held is performed in the cycle that ends at edge 5 after the release, so it applies from the first accepted lookup (edge 3). Both are now in the integration notes (Revision and bring-up), the second marked as not simulated.
     - ``test=reset`` (CONTROL reads 0x00000001 after ``rst_n`` with the bit set). A CONTROL write waiting through the reset is planned
   * - P4. With CONTROL at 0x00000003, a not-taken branch whose sum is +200 is delivered not taken, resolves without a mispredict and above the threshold, and is never trained, so it mispredicts again once the bit is cleared. A taken branch whose sum is +200 resolves as mispredicted and is trained toward taken at every resolve, which it would not be with the bit clear. Training under the bit therefore moves weights only toward taken outside low confidence.
     - Low
     - None to the design. The rule is stated (interface, Prediction disable), and the perceptron's own rule would need the sign of the sum in every record, 64 more flops than the ECO adds. The integration notes now give 0x00000002 as the bring-up setting and say how 0x00000003 trains, and the specification (Prediction disable) states the effect.
     - ``test=random,seed=1`` to ``3`` (CONTROL writes with the bit set, weights against the model)

Release 1.2
-----------

Release 1.2 builds the RTL of release 1.1 by the whole flow and changes no function, so the architecture was not reviewed again. The rows below are findings against the testbench, the flow and the analyses of earlier releases, with the check that now covers each.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1. At ``+period_ns=1.0`` the N5 phase of ``test=transfer_reset`` fails: it leads the ``rst_n`` release by 24 - *s* ``clk`` cycles, which equals the three ``cfg_clk`` periods to the clear only at 1.25 ns, so the clear falls on release edges 7 to 14 and edges 3 and 4 are never reached. At 1.111 ns the clock generators let ``cfg_clk`` drift against ``clk`` and the C2 phase misses its 0.1 ns window.
     - Medium
     - Every count of the bench that stands for a time is derived from the two periods, and both clocks are generated in whole picoseconds (Braniewo BPU testbench, Clock periods). The twelve runs pass at 1.25, 1.111 and 1.0 ns, and N5 reaches release edges 1 to 8 at each.
     - ``make bench-periods``, in CI
   * - T2. The whole flow on a new netlist moves the signal pins, since the pin placer orders them by connectivity within each edge region. On the RTL of release 1.1 it moved 163 of the 183 pins of release 1.0 (run r18), so a chip routed to release 1.0 would not connect to the respin.
     - High
     - The floorplan places every signal pin from a pin plan written from the final DEF of release 1.0.
     - ``make check-pin-plan`` in ``make signoff``, and on the placed layout in CI
   * - T3. The drop during the reset walk, in which all eight RAMs write in every cycle, was never analysed, and a workload of the walk would show nothing, since the memories' Liberty draws the same energy on every clock edge and their power is a fixed planned figure.
     - Low
     - The planned power is taken to stand for one lookup a cycle (half a read for each RAM), against one write for each RAM in the walk. The drop with the RAMs' power scaled by 2, and by 4 as a bound, stays within 3% (integration notes, Drop during the reset walk). Estimates only.
     - ``make ir-reset-walk``, ``make ir-reset-walk-study``
   * - T4. The timing models of releases 1.0 and 1.1 carried a setup arc against the clock at ``rst_n`` and ``cfg_rst_n``. It took off the clock arrival at the reset synchronizer, which the block's own bound ignores, so a chip timing the block by the models would allow the resets up to 307 ps more than the block does. The comparisons of those releases left the resets out.
     - Medium
     - The models carry no arc at the two resets, and the integration notes (Hand-off views) give the chip the bound to apply and the block's own path to the synchronizer.
     - ``make check-views`` (fails where a model times a reset, and where any arc is more than 1 ps optimistic), ``make test-check-views``
   * - T5. The stage report read its port budgets from another register than sign-off, 1.4 ps from sign-off's block total, and its tolerance had been widened to 3 ps. Its timer read no LEF, so the mean clock arrival of the sign-off procedures counted the memories' clock pins.
     - Low
     - The report's timer reads the LEFs, and the report equals sign-off's block totals, held to 1 ps.
     - ``make report-stages`` in ``make signoff``

Release 2.0
-----------

Release 2.0 adds the 1 GHz speed grade and changes no function. The plan of the grade was reviewed against the requirements and the figures of release 1.2, and rows G1 to G5 are its findings. Rows G6 to G11 were found while the grade was built. The outcomes are those of the final layout, timed at both grades in run r25.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - G1. The N5 phase of ``test=transfer_reset`` counts its lead for a 1.25 ns period, so at 1.0 ns the clear falls on release edges 7 to 14 and the run fails. A testbench locked in that form could not pass at the faster grade.
     - High
     - Closed in release 1.2 (T1). The counts are derived from the two periods, and the testbench was then locked for the grade. The level ``bpu_1000`` runs it at 1.0 ns.
     - ``make bench-periods``, in CI. The twelve runs pass at 1.0 ns in the whole sign-off of ``bpu_1000`` and at 1.25 ns in that of ``bpu``
   * - G2. The requirements place the branch unit across the core. If its 680 ps is mostly wire, a resolve budget of 54.4% of 1.0 ns (544 ps) gives the block 136 ps that the chip does not have.
     - Medium
     - The gap was taken under both budgets. At 680 ps no flavour, skew or placement closes cycle R: the study of release 1.2 gave -165.2 ps after the flavour policy, and the final layout gives -112.7 ps with 35 endpoints failing (``res_tag[2]`` to ``u_lookup.live_2``). The grade keeps the resolve budget at 544 ps, which the interface states as a requirement on the branch unit (interface, Port timing, and specification, Speed grades).
     - ``make report-resolve`` on the final layout, run r25. Sign-off of ``bpu_1000`` at 544 ps: +23.3 ps at SS
   * - G3. The worst paths of cycle 5 (``u_record.restore_fields`` to the history) and of the resolve (``res_tag`` to ``u_record.restore_fields``) are the two cycles of one repair chain that no other stage can lend time to, and useful skew on the restore registers only trades one end against the other.
     - Medium
     - The chain is one item of the grade. Placement regions put the restore registers, the live bits and the record's read multiplexer beside the register files and the history against the first RAM column, and the flavour stage takes the rest. No skew is used (specification, Speed grades). At 1.0 and 1.25 ns the record read has +24.3 and +138.3 ps, the squash +23.3 and +137.3 ps, the snapshot read address +25.2 and +139.2 ps (estimate) and cycle R + 1 +48.8 and +298.8 ps, where the layout of release 1.2 missed cycle R + 1 by 147.4 ps at 1.0 ns.
     - ``make report-stages`` at both grades, rows of cycles R and R + 1, run r25
   * - G4. The memories' Liberty draws the same energy on every clock edge whatever the access, and their planned power is fixed, so the drop with a workload of the reset walk equals the normal one.
     - Medium
     - Closed at 800 MHz in release 1.2 (T3). At 1 GHz the analysis takes the grade's planned power (2.5 and 1.0 mW) with the RAMs scaled by 2, and by 4 as a bound, as estimates (integration notes, Drop during the reset walk). On the final layout the walk gives VDD 1.99% (scaled) and VSS 1.56% at 105.9 mW, and at most VDD 2.37% and VSS 1.76% with the write-energy bound at 145.9 mW, within 3%.
     - ``make ir-reset-walk-study`` at ``GRADE=bpu_1000``
   * - G5. A pending list in the testbench beside another in the sign-off configuration stops the sign-off command, and a grade released with a row open contradicts the release bars.
     - Medium
     - While the testbench is locked, the grade's one pending list is ``tb/pending``, and a grade that does not sign off is not released. Both levels of the final layout give SIGNOFF PASS with nothing pending, so neither list exists.
     - Lock check of the whole sign-off of the final layout at both levels (0 pending rows)
   * - G6. The stage report had no row that ends on the trainer's registers. On the layout of release 1.2 at 1.0 ns the block's worst path, the trainer's read of the history window (-168.0 ps), appeared in no row.
     - Medium
     - The report gains a trainer row, the two cycles of the repair chain and a last row for every endpoint in no row above, so its worst equals sign-off's at each grade. It takes its reference from the grade's sign-off report and fails on another period or a missing figure.
     - ``make report-stages`` at both grades in ``make signoff``, ``make test-report-stages``
   * - G7. The standalone SDC files of release 1.2 differed from their source constraints by up to 4.33 ps at SS and 1.76 ps at FF on the lookup, resolve and prediction ports, because the views session took its port budgets from another reference register.
     - Low
     - The standalone files are written by the sign-off timer from the DEF with the sign-off extraction. They agree with their sources within 0.00 ps at SS and FF at both grades on the layout of release 1.2, and within 0.01 ps at both grades on the final layout.
     - ``make check-views`` (fails on a port group's worst slack moved by over 1 ps), ``make test-check-views``
   * - G8. The README's picture of the routed block at 0.5 um a pixel showed mostly routing, so neither the units' places nor the pin sides could be read.
     - Low
     - A second picture shows the placed block with the cells coloured by unit, the macros labelled, the pins coloured by interface and no routing.
     - ``make runs/bpu_units.png``
   * - G9. The flavour stage took the hold buffers on the paths from the resolve pins to LVT, and the flow's hold slack fell from +12.1 to +2.6 ps.
     - Medium
     - A cell with less than 20 ps of hold slack at its outputs keeps its flavour (specification, Speed grades). On the final layout the stage changed three hold buffers with over 20 ps of hold slack, and the flow's hold slack stayed at +12.1 ps.
     - Flavour stage of the final layout, run r25. Sign-off hold +12.2 ps at FF
   * - G10. The clock check holds the port registers within 5% of the period, 50 ps at 1.0 ns, while the register skew of release 1.2 was 52.7 ps at SS.
     - Low
     - None needed. The check measures the port registers alone, and these sit on few leaves of the tree: within 22.1 ps of the mean clock arrival on the layout of release 1.2 at 1.0 ns (run r22), and within 19.6 ps on the final layout.
     - Port skew check of the sign-off at both levels, run r25
   * - G11. With one supply feed at mid-height on every fourth M9 strap, the static drop at 1 GHz is no longer within 3%. The feed study on the final layout reads 2.78% on ``VDD``, which is over 3% once scaled to sign-off's reading, where the same pattern gave 2.76% scaled at 800 MHz.
     - Low
     - None to the block, which is signed off at both grades with two feeds on every other strap. The chip must feed at least those points (integration notes, Supply connection).
     - ``make ir-feeds`` at ``GRADE=bpu_1000``

Release 2.1
-----------

Release 2.1 is a respin of the base layers of release 2.0 that adds spare cells for later metal-only changes and changes no function. The plan of the spare cells was reviewed against the requirements, the figures of release 2.0 and the change of release 1.1, and rows U1 to U5 are its findings. Rows V1 to V7 were found while the release was built. The outcomes are those of the final layout, timed at both grades in run r28.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - U1. A spare flip-flop with its clock pin tied low is a register that no clock reaches. The timer reports it as unclocked, so sign-off's constraint check fails at both grades, and a metal-only change that used it would also have to hang it on a balanced clock leaf.
     - High
     - The spare flip-flops are clocked by ``clk`` before the tree is built, so the tree balances them on ordinary leaves, and only their data input is tied. No spare clock gate is provided. On the final layout each of the 71 spare flip-flops is on a clock leaf, and no sign-off check needed an exception for a spare.
     - ``make check-spares`` (traces each spare flip-flop to a clock leaf) in ``make signoff``. Clocks and constraint checks of the whole sign-off at both levels, run r28
   * - U2. The register skew of release 2.0 was 68.9 ps at SS against a bound of 70 ps, and 40.5 ps at FF against 44 ps, a bound raised from 38 ps in that release. The tree built for the placement of release 2.0 clocked the earliest registers 18 ps earlier than in release 1.2, so a tree built again for the spares would likely leave the windows, and raising them again would break a chip balanced to release 2.0.
     - High
     - The windows and bounds of release 2.0 are held by a failing check, and none was raised. The late end of the skew was removed (V2) and the register port's leaves were split (V3), while the early end was not (V1). On the final layout the register skew is 66.0, 46.1 and 36.0 ps at SS, TT and FF against 70, 50 and 44 ps, and every register and memory clock pin lies within the windows of release 2.0. The 52.7 ps of release 1.2 at SS was not reached.
     - ``make check-clock-insertion`` at both levels in ``make signoff``, run r28
   * - U3. A spare flip-flop outside the chains would have to be stitched in by the metal-only change that uses it. That changes the length of a chain and, since ``SDFHx1`` has only QN, the polarity at its output, and it adds shift hold paths across leaves with up to 40.5 ps of skew at FF, where shift hold was the block's worst (+12.2 ps).
     - High
     - The spare flip-flops are stitched into the ``clk`` chains by location with their data input tied low, so a later change rewires only their data input and output. Chains 0 to 7 hold 1,642 to 1,645 flops and chain 8 holds 79, 13,231 in all, and chains 3, 4 and 8 invert. 51 of the 71 spare flip-flops' scan links carry a hold buffer.
     - ``make check-scan``, chain trace and shift simulation through all nine chains, run r28. Mode ``shift`` in the whole sign-off: setup +5,553 ps at SS, hold +9.9 ps at FF
   * - U4. The planned clusters held no AND, OR, AO or OA cell, while the change of release 1.1 used an ``SDFHx1``, five inverters, two each of AND4, AND3, AND2 and OR2, and one each of NAND2, NOR2, AO22 and OA21. That change would have needed about 30 NAND, NOR and inverter cells from five clusters 40 um or more apart.
     - Medium
     - Every cluster holds each kind of that change (19 cells a cluster), and the doubled cluster beside each of the four interface groups holds 43. Each group has twice the change within 25 um of its middle register, and every register of the four groups but one has it within 25 um of itself (V6).
     - ``make report-spares`` maps the change of release 1.1 onto the spares of the final layout, each cell to the nearest unused spare of its kind: 18 cells, at most 14.3 um and 7.3 um on average, run r28
   * - U5. Sign-off's comparison with the base layers forbids resizing, flavour swaps and new buffers, which closed release 2.0 at +23.3 ps of setup and +12.2 ps of hold. One RVT spare with a detour of wire costs some 40 ps at SS, so a fix on cycle 1, on cycle 5 or on the resolve side would miss 1 GHz.
     - Medium
     - Every cluster holds LVT copies of an inverter, a NAND2 and a NOR2, a strong buffer (``BUFx12f``) and a hold delay cell (``HB4xp67``). The run record gives the setup slack at 1 GHz and the hold slack at FF by stage and unit. The least is on the snapshot read address from the resolve pins, +26.8 ps of setup and +9.9 ps of hold, both on a memory pin and so estimates. The record read of cycle R has +29.2 ps, the squash of the live bits +30.4 ps, cycle 5 +48.2 ps, the adder tree +52.1 ps and cycle 1 +113.1 ps, and every unit but ``u_snapshot`` has at least +12.4 ps of hold.
     - Reserve table of run r28 (``make report-reserve GRADE=bpu_1000``), in the run records
   * - V1. The tree builder hangs leaves of ungated registers on tree buffers that also drive clock gates, so those registers are clocked a gate's delay (8 to 23 ps) ahead of the gated registers beside them. Release 2.0 had 21 such buffers carrying 876 registers, where release 1.2 had one carrying 71, and its ungated registers were 6 cells from the port against 7 to 8 in release 1.2. This is the early end of the register skew of release 2.0, and on the final layout about 340 registers below 285 ps at SS sit on such leaves.
     - Medium
     - Not removed. Five remedies were built on the placement of release 2.1 and measured against 65.2 ps, the register skew at SS with the memory taps fixed alone (flow extraction): the ungated leaf buffers under mixed buffers set to ``BUFx4`` (68.9 ps), a further ``BUFx4`` in front of those already ``BUFx4`` (73.1 ps), a ``BUFx4`` or ``BUFx12`` in front of each leaf that the placement estimate showed 12 ps early (65.9 and 72.0 ps), the early leaves one size smaller (72.9 ps), and the ungated leaves of each mixed buffer moved to a copy of it (142.5 ps). Clusters of 16 sinks instead of 24 gave 60.8 ps but clocked a memory at 192.6 ps, below its 200 ps window. The placement estimate does not predict the routed early end well enough, and a buffer in front of a leaf adds 25 to 45 ps where 8 to 23 ps are needed. The skew stays within the bounds of release 2.0 (U2).
     - ``make check-clock-insertion`` at both levels, run r28: 66.0 ps at SS
   * - V2. Each memory's clock buffer took its clock from the register leaf whose driver stood nearest the memory's lower-left corner, while the buffer stands at the memory's pin edge. Its input wire, up to about 85 um, loaded a leaf net that the tree had balanced, so the 2,681 registers behind those nets were clocked at 354.0 ps at SS against 344.7 ps elsewhere (356.1 against 347.2 ps in release 1.2). This is the late end of the register skew of release 2.0.
     - Medium
     - Each memory's clock buffer takes the leaf nearest its own place. On the placement of release 2.1 this took the register skew at SS from 71.8 to 65.2 ps (flow extraction). On the final layout the latest register is clocked at 339.4 ps at SS.
     - ``make check-clock-insertion`` at both levels, run r28
   * - V3. On the placement of release 2.1 the ``cfg_clk`` tree came out with four leaves of about twenty registers each, where release 2.0 had seven smaller ones, and its skew reached 5.0 to 5.1 ps at SS against its bound of 5 ps.
     - Medium
     - Each ``cfg_clk`` leaf of more than 12 registers is split in two by location. On the final layout the ``cfg_clk`` skew is 4.7 ps at SS.
     - ``make check-clock-insertion`` at both levels, run r28
   * - V4. The clock insertion check takes the latest late arrival against the earliest early arrival at one corner. With no derates each register clock pin of ``clk`` shows about 23 ps between its early and its late arrival at SS (up to 30 ps behind clock gates), and about 4 ps on ``cfg_clk``, so this gap sits inside every skew figure of the check, those of releases 1.2 and 2.0 included.
     - Low
     - None. The gap was not explained, because the timer crashed on the path reports that would show it. It is listed in the integration notes (Open items).
     - ``make check-clock-insertion``, run r28
   * - V5. The power window of each grade's sign-off configuration was typed in by hand from the testbench's window, so a change of the testbench or of the period could move the power figures onto other cycles with no check failing.
     - Low
     - ``make check-power-window`` runs the workload at each grade's period and compares its window, to the picosecond, with the configuration. It also fails on a window of other than 2,000 ``clk`` edges, on a configuration that times mode ``func`` at another period than the run, and on a file that it cannot read. It passes on both grades.
     - ``make check-power-window`` in ``make signoff`` and CI, ``make test-power-window`` (a 1 GHz window one cycle late)
   * - V6. ``u_regs.threshold[0]`` stands at (96.8, 86.5) beside the adder tree, 38.3 um from the middle of the CONTROL and ID registers, and has no twice the change of release 1.1 within 25 um of itself. The other 11 registers of the group have it.
     - Low
     - None. The group has twice the change within 25 um of its middle register, and the register has a full cluster within 25 um, as every functional cell has. It is listed in the integration notes (Open items).
     - ``make report-spares``, run r28
   * - V7. The doubled cluster of the prediction outputs stands at the east edge beside the group's middle register, while the registers of ``prd_tag`` (near x = 93 um) and ``prd_taken`` (near x = 140 um) stand 50 to 103 um from it.
     - Low
     - None. Each of those registers has twice the change within 25 um of itself from the grid clusters. The integration notes (Port timing) give their places.
     - ``make report-spares``, run r28

Release 2.2
-----------

Release 2.2 is the first metal-only change on the base layers of release 2.1. It adds CONTROL.TRAIN_MISPREDICT_ONLY and raises the ID to 0x42505503. The plan of the change was reviewed against the requirements, the spare-cell plan, the register, sum and record RTL, the reserve and spare reports of run r28 and the change script of release 1.1, and rows W1 to W3 are its findings. Rows X1 to X5 were found while the change was built. The make targets that these rows name belong to the commit of release 2.2, since release 3.0 took the change into the sources.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - W1. The spare stage sets dont_touch on every spare gate and tie net, and the routed database keeps the flag, so moving the first spare input off its tie net stops with the database's refusal.
     - Medium
     - The change stage clears dont_touch only on the spares that it uses and on the tie nets that it edits. Every unused gate, tie cell and tie net keeps it, and the unused flip-flops stay free as in release 2.1.
     - The change stage on the rebuilt layout of release 2.1. ``make check-spares`` on the changed layout reads the dont_touch table of the changed database and holds every unused spare to it, run r32
   * - W2. With only the new and cut nets routed and every other net held, the held branch of a tie net still covers the input that the change moved onto a functional net, which is a short to the tie cell.
     - High
     - Every tie net that gives up a pin is a net of the change. Its wiring is removed and routed again, and the change stage lists it (3 tie nets of 21 nets).
     - Routing, LVS and the frozen check of the sign-off at both grades, run r32. ``make check-spares`` finds every unused input still on its tie net
   * - W3. The nets that the change taps gain pins and wire, so paths from them move by several ps although they pass no changed cell, and a bound of 1 ps on every other endpoint fails on a layout that meets timing.
     - Medium
     - Every path through a net whose pins or wiring change is a path of the change and is judged against the reserve of release 2.1. Only endpoints whose paths touch no such net are held to 1 ps, and coupling victims are listed with the extractor's figures.
     - ``make compare-with-2.1`` (in ``make signoff``), every endpoint at SS and FF in both modes at both grades, run r32. ``make test-slack-compare`` refuses a layout with capacitance added to nets that no change lists
   * - X1. The gated write data of the other CONTROL bits (``u_regs._0562_``) has a via to M5 and wire on M5 in release 2.1. Tapping it for the new bit removed that wire, and the frozen check failed on M5 and V4.
     - Medium
     - The new bit takes a spare AND2 of its own on write data bit 2 and the reset's complement, whose wires lie on M4 and below. Every net of the change had its wire on M4 and below in release 2.1, and is routed on M2 to M4, so the masks of V4 to M9 are those of release 2.1.
     - Frozen check at both grades (layers V4, M5, V5, M6, V6, M7, V7, M8, V8, M9 unchanged), run r32
   * - X2. The flag that the records keep leaves the threshold compare on a net of 55 um with wire on M4 to M6. A gate on that net would change the masks of M5 and M6.
     - Low
     - The bit joins the compare's own output, the complement of the flag, by a spare OR2 beside the compare, ahead of the inverter that drives the flag. That net has wire on M4 and below. The bit is carried there from the register port by a spare strong buffer over about 141 um, a quasi-static path.
     - ``make report-change-survey`` (slack and free spares at the points of the change on release 2.1), run r32
   * - X3. The proof of the changed layout's netlist against the changed RTL ended with no answer (exit 2), with or without the synthesis stages of release 2.1 or of the changed RTL as hints and with the resets named, because the generated names of the changed RTL's reference differ from those that the stages of release 2.1 give.
     - Medium
     - The equivalence is proved in two steps that each pass: the changed RTL against its own synthesis, and that synthesis against the changed layout's netlist, with the spare flip-flop renamed to its RTL register in the copy that the proof reads. The sign-off command's equivalence and RTL checks, which compare the changed layout with the resynthesized netlist and with the changed RTL, pass at both grades.
     - ``make eco-equivalence``, run r32. Sign-off equiv and rtl checks, run r32
   * - X4. The constraints take the port budgets from the register nearest the mean clock arrival. The change's wire next to the clock tree moved the mean by less than 0.1 ps, the constraints picked another register at 1 GHz, and every port path moved by about 1.1 ps at SS although no net of it changed.
     - Low
     - None in the design. The slack comparison reads the reference register and its early and late arrivals on each layout and accepts a port path that moves by no more than that register's change.
     - ``make compare-with-2.1``, run r32
   * - X5. The sign-off command allows at most 12 testbench runs, and the changed bench had 14.
     - Low
     - The patched bench runs the three seeds of ``test=random`` in one run, each seed from both resets at the ``clk`` cycle and ``cfg_clk`` phase of a run of its own, so the changed copy has 12 runs with the stimulus of all 14. The summary line of each seed equals that of the separate run at 1.25, 1.111 and 1.0 ns. Under the sign-off command's gate-level simulation the later seeds start from the state that the earlier left, cleared by the resets, and not from a random or all-ones state of their own.
     - Sign-off design and bench checks on the changed copy, run r33

Release 3.0
-----------

Release 3.0 is a respin of the base layers that takes the function of release 2.2 into the sources and cuts the power of the standard cells and the clock tree. The plan of the respin was reviewed against the requirements, the power breakdown of release 2.2 and the clock insertion and stage reports of runs r28 and r32, and rows P1 to P5 are its findings. Rows Y1 to Y7 were found while the release was built. The outcomes are those of the final layout, run r36, unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - P1. Sign-off counts each memory's Liberty power and its planned power. The memories' models charge 1.345 pJ on every edge of each of their twelve clock pins, accessed or not (32.3 mW at 1 GHz), so a cut of 10% of the block's total was a cut of a third of the standard cells, and gating the memory clocks would have met it with model energy alone.
     - High
     - The target is the standard cells, their wires and the clock tree, from sign-off's own per-instance power, at least 10% under release 2.2 at each grade. The memories' clocks, enables and planned power are those of release 2.2.
     - ``make report-power`` on the layout of release 2.2 (r32 folders) and of release 3.0 at both grades, each summing to sign-off's total within 1%, r36. ``make test-report-power`` refuses groups that miss the total by 1.46%, an unparsed activity line and a figure that is no number
   * - P2. The worst setup and the worst hold at 1 GHz lie on the same snapshot register file, on paths from the resolve pins timed from the port reference register. A tap 9 ps later at FF would fail hold, and one 8 ps earlier at SS would break the setup reserve, and only the register skew and the windows were bounded.
     - High
     - Each memory clock pin is reached by a chain of its own, a tap and buffers chosen by arrival, built before hold repair. The clock insertion check reports each memory pin's offset from the port reference register at SS and FF beside its offset in release 2.2, and fails on a pin without one.
     - ``make check-clock-insertion`` at both grades, r36, and sign-off's setup and hold on the snapshot pins at both grades, r36 and r37
   * - P3. With only the block's worst path held at +20 ps, recovery by size and flavour would take every stage down to it, and a change such as that of release 2.2 (32 ps from the cycle-5 flag path, 49 ps from the CONTROL load path) would then fail. A clock gate on the resolve side would also put ``res_valid`` on an enable clocked a gate's delay early.
     - Medium
     - Each row of the stage report at 1 GHz keeps at least the smaller of +60 ps and its release 2.2 slack less 8 ps, never under +20 ps, and the report fails a row below its floor. The repairs after the tree aim for +60 ps of setup. No new gate takes an enable from the ``res_`` or ``lkp_`` pins.
     - ``make report-stages GRADE=bpu_1000``, r36. ``make test-report-stages`` refuses a table whose release 2.2 slack is 50 ps over the layout's
   * - P4. The lock holds the model and testbench of the patched copy of release 2.2, so a landing without the fold fails the lock check, and the RTL of release 2.1 fails every run of the folded testbench.
     - Medium
     - The fold landed as one commit (46e25f9): the RTL, model and testbench, both design descriptions with the twelve runs of release 2.2, and the change's fault with those of release 2.1.
     - Sign-off lock, design and bench checks at both grades on that commit; the CI trial of commit 983c85a (those steps pass)
   * - P5. Removing tree levels, each 25 to 45 ps at SS, could take a memory below its 200 ps window, as the one trial of release 2.1 that narrowed the register skew did (192.6 ps).
     - Medium
     - The memories reach their window through their own taps and buffers, aimed at their release 2.2 offsets from the mean register, and not through the register tree's leaves. The register skew bound is the figure of release 1.2, 52.7 ps at SS, measured by the same check.
     - ``make check-clock-insertion`` at SS, TT and FF, r36
   * - Y1. Clock gates on the recency stack entries took their enables through the match chain of cycle 1. Cycle 1 fell from +113.1 to +49.1 ps at 1 GHz (trial g1), and a mutant of that chain survived the bench.
     - Medium
     - The recency stack keeps its enable multiplexer and no gate (0.18 mW of register power left).
     - Stage report of trial g1, run r35; sign-off mutants check, r35
   * - Y2. Gates over groups of 16 history buffer slots put two gates in front of those registers. Their branches set both ends of the register skew, and the latest register came to 378 to 390 ps at SS, past the 373 ps window.
     - Medium
     - The slot gates hang on the tree directly. The small tables keep one gate per table in front of their 64 row gates, which gives most of the clock wire's saving.
     - ``make check-clock-insertion`` on trials g3 to g7 and g8, run r35
   * - Y3. With a gate on the update queue, free queue slots keep their old fields, so the address of a disabled large-table bank differs from release 2.2 in cycles without an access. The equivalence checker proves every other gate unchanged at every pin, and the queue's own gate held open gives the logic of release 2.2 exactly, so a fault that holds it open cannot be caught.
     - Low
     - None. The bank enables need a valid head, so no read or write sees the difference, and the bench agrees in every run. The queue's fault drops the push term of its enable instead.
     - Equivalence of the gated netlist with that of release 2.2 with the queue gate held open (r35); fault ``queue_gate_no_push``, caught by ``test=starve``
   * - Y4. The stage floors of release 2.2 hold useful skew of its early end. With the early end removed, the first adder levels fell from +62.6 to +31.7 ps and the tables into the adder tree from +52.1 to +31.7 ps (trial g1). Clocking the adder's partial-sum registers a buffer later met the floors but took the latest registers past their window.
     - Medium
     - The repairs after the tree aim for +60 ps of setup instead, and every row meets its floor.
     - ``make report-stages GRADE=bpu_1000``, trials g2 and g3 of run r35 and r36
   * - Y5. Synthesis of the gated sources mapped the test-mode bypass of the ``clk`` reset synchronizer to an OA222 with a consensus term, through which ``rst_n`` reached 10,280 register and gate pins outside the synchronizer, and sign-off's crossings check failed.
     - High
     - The bypass keeps its two terms on kept nets, so that no cell joins them.
     - Sign-off crossings check, 8 of 8, r37
   * - Y6. The register port's leaves, split above 12 registers, gave a ``cfg_clk`` skew of 6.6 to 7.1 ps on the gated netlist, over its 5 ps bound.
     - Low
     - Leaves are split above 8 registers.
     - ``make check-clock-insertion``, r36
   * - Y7. The register skew at SS stays over 52.7 ps. The early end of release 2.2 is gone, but the branches behind the small tables' two gates now give a spread of their own.
     - Medium
     - Not removed after three attempts (front buffers and resizing behind gates with the memory taps, lone buffers removed and gates sized, the builder's skew bound and larger clusters), each measured with the sign-off extraction. The item stays open with its best figure.
     - ``make check-clock-insertion``, r36; runs r35 and r36
   * - Y8. Two mutants of the control draw of the release run survive the testbench: ``u_recency.match[9]`` stuck at 0 in the move to front, and ``u_large_1.lookup_index[3]`` stuck at 0 in a bank enable. Neither lies in logic that release 3.0 changed, and the draws of release 2.2 did not take them.
     - Low
     - None. The testbench is locked, so no run was added; the mutants check passes at 18 of 20 against its bar of 14.
     - Sign-off mutants check, r37

Release 3.0.1
-------------

Release 3.0.1 changes the testbench, the reference model, the memory and synchronizer models, the faults and the documents, on the netlist and layout of release 3.0. Rows M1 to M3 are the mutants that survived the bench of release 3.0 in run r37, and M4 to M7 were found while they were answered. The verdicts are those of the release run r38 unless a row names another run.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1. Mutant 17 of the draw makes the walk's row counter take 2 instead of 0 while the domain is out of reset, so every reset walk starts at row 2. A reset of the minimum length still writes every row, and no output shows it. No check looked at the RAM pins.
     - Low
     - The bench holds the pins of every large-table RAM in every cycle to the access that the reference model gives, the walk's row among them (specification, Reset). The RAMs and register files start with random contents, so a walk that misses rows also shows in the predictions.
     - Fault ``walk_start_row`` caught by ``test=reset``; sign-off mutants check at both grades, r38
   * - M2. Mutant 107 drops the match at recency position 9 from the move to front, so a hit there leaves the hash at position 10 as well and loses entry 15. No run reached position 9 and then used an entry below it with weights that differed by position.
     - Medium
     - ``test=loop`` ends with a recency sequence in which branches return at every position from 0 to 15, back to back and with 40% lookup-free cycles, taken at odd positions and not taken at even ones, and the bench checks each branch's position in the model against the sequence.
     - Fault ``recency_match_9`` caught by ``test=loop``; sign-off mutants check at both grades, r38
   * - M3. Mutant 109 enables bank 0 of large table 1 on every lookup. The extra read is never selected, so only the RAM's enable pin shows it, against the specification's one bank a lookup, on which the memories' planned power rests.
     - Low
     - The specification gives the RAMs that each access enables and that every other cycle leaves both idle (Tables and memories), and the RAM pin check holds them to it.
     - Fault ``lookup_enables_bank_0`` caught by ``test=bank``; sign-off mutants check at both grades, r38
   * - M4. The RAM pin check found that in the first reset cycle a lookup still in its cycle 1 gives the large tables their row, so the walk writes zero at that lookup's row and not at row 0.
     - Low
     - None to the design, whose netlist and layout stay those of release 3.0. Row 0 is written again in reset cycle 257, within the minimum length of 260 cycles, so no weight is left. The specification states the first cycle (Reset), and the bench accepts the lookup's row there alone and counts it.
     - RAM pin check, ``test=reset`` (three such cycles)
   * - M5. The register port had never been run with a ``cfg_clk`` edge within 4 ps of a ``clk`` edge, nor with a synchronizer whose first stage settles a cycle late, so the cycle *W* of an access and the outcomes at the reset boundaries were shown only at one latency.
     - Medium
     - Edge phases of -4 to +4 ps in the register-port runs, and a simulation-only settle model of the synchronizer wrapper that the reference model follows. The interface states that *W*, ``cfg_ack``, a request waiting through ``rst_n`` and the ``cfg_rst_n`` boundary may each move by one edge.
     - ``make bench-sync-settle``, 30 runs at 1.25, 1.111 and 1.0 ns with two seeds, in r38
   * - M6. Of the 111 checks of the bench of release 3.0, 80 had never been seen failing, the comparison of ``prd_tag`` among them, and some of them cannot fail first on legal traffic because an earlier check sees the same error.
     - Medium
     - Each check was run to failure on a fault, a mutant or a bad copy, listed in the testbench document (Checks), with two new faults for the prediction outputs. The weaknesses found on the way are listed there and not fixed (reads after some resets not checked by value, no bench check of the throughput figure, ``scan_in`` held at 0).
     - Faults ``prediction_tag_unmasked`` and ``squashed_prediction_dropped``, r38
   * - M7. Every skew figure held a gap of about 20 ps at SS between the early and the late arrival at one register clock pin, whose cause was not known (V4).
     - Low
     - Cause found: the timer loads each net with the low end of the libraries' pin capacitance ranges early and the high end late, and 93% of the gap lies below the path common to every register. The check and its bound stay as they are. The next tree is to keep its late arrivals within about 35 ps at SS and 28 ps at FF (specification, Clock tree of release 3.0).
     - ``make report-clock-gap`` on the layout of run r36, and in r38

Release 4.0
-----------

The plan of the 1.1 GHz grade was reviewed before any layout was built, by a reader who had the requirements, the plan with its section on the grade, the proposed limits of level ``bpu_1100``, the figures and documents of release 3.0 and the stage report of run r36, and who ran no flow. Rows H1 to H5 are its findings, and the plan was fixed before the work began. Rows G1 to G4 were found while the grade was closed. Runs r39 to r45 are the gap and the trial layouts, and r46 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - H1. ``res_tag`` to the read address of ``u_snapshot.u_rf_0`` holds the worst setup (-9.6 ps at SS at 0.909 ns) and the worst hold (+13.9 ps at FF) of release 3.0, with a minimum input delay of 0. FF delays are about 0.55 of SS ones, so setup bought with faster cells or a later register-file clock on the same path costs about half of it in hold, and the plan's hold reserve of +8 ps made that worse.
     - High
     - The path is closed for setup and hold together. Built to 0.909 ns (r40), the read enable and address bit 0 set the setup (+8.5 and +15.9 ps) and address bits 3 to 5 the hold (+5.8 to +8.9 ps). The hold buffers of the setup-bound bits go to SLVT, whose ``BUFx2`` keeps 0.55 of its SS delay at FF against 0.44 in RVT, and the ECO stage restores their hold with whole buffers, while the hold-bound bits keep their RVT chains. The register file's tap stays where the tree stage puts it, within its window. The hold reserve is dropped and the minimum input delay stays 0. On the final layout the seven pins have +27.9 to +39.5 ps of setup and +9.0 to +23.3 ps of hold at 1.1 GHz, estimates through the typical-only view.
     - Sign-off setup at SS and hold at FF at all three grades and the stage report at 1.1 GHz, r42 and r46
   * - H2. A floor of +20 ps at 1.1 GHz does not hold a metal-only change of the size of release 2.2, which took 32 ps from the cycle-5 flag path and 49 ps from the CONTROL load path.
     - Medium
     - The specification and the integration notes say that such a change on release 4.0 may move parts out of the 1.1 GHz bin until the next base layers. The floors of release 3.0 hold at 1 GHz.
     - Stage report at 1.1 GHz and at 1 GHz with their floors, r46
   * - H3. The stage-move fallback was sized at 1 GHz (cycles 1 to 3 at +137.0, +179.6 and +98.4 ps). At 0.909 ns they stand at +46.0, +88.6 and +7.4 ps, so only cycle 2 can lend, and the trainer, the record read and cycle 5's reload lie in steps that the specification and the locked testbench fix.
     - Medium
     - The gap is given row by row at 0.909 ns against the floor (r39), and a stage move is limited to the lookup pipeline. No stage moved: built to 0.909 ns, cycle 3 stood at +49.2 ps and cycle 4 at +37.4 ps (r40), and the trainer and repair rows closed by cells alone.
     - Stage report at 1.1 GHz of each trial, r39 to r45
   * - H4. Useful skew was bounded by hold alone. Cycle 4's sum registers would have needed a clock about 45 ps later, and one buffer more on the partial-sum registers had taken the latest registers past their window in release 3.0.
     - Medium
     - Useful skew is bounded by the hold margin, the insertion windows of release 2.0 and the skew bounds, and the closure does not use it. No register's clock was moved for timing, and the tree's trims aim only at its tails.
     - ``make check-clock-insertion`` at SS, TT and FF, r46
   * - H5. The plan withheld the layout of release 4.0 if the 1.1 GHz grade stayed short after three attempts, where a missed target stays listed with its best figure.
     - Medium
     - The best layout that holds everything of release 3.0 at 1 GHz and 800 MHz would be released with level ``bpu_1100`` in the pending list. The grade closed, so the rule was not needed.
     - Release run verdicts at three levels, r46
   * - G1. The tree stage judges its sizes on estimated wires, which put the long trunk stages at levels 2 to 4 3 to 5.5 ps too slow each and whole branches up to about 13 ps off against extraction, so a trim there cannot see which branches really end early or late. Three trims in the tree stage left the skew at SS at 53.6 to 58.8 ps.
     - Medium
     - The ECO stage trims the tails again on the extracted wires, as the clock insertion check reads them, and its repair and incremental route follow. The skew at SS fell from 55.4 to 48.6 ps, and the register skew row of release 3.0 left the pending list.
     - ``make check-clock-insertion``, r43 to r46
   * - G2. Sign-off takes every input budget at SS from the late arrival of the register nearest the mean clock arrival, and about 1,000 registers lie within 0.5 ps of that mean with late arrivals from 343.5 to 350.5 ps. The tail trim moved the mean by 0.29 ps, the pick moved to a register with 3.7 ps more gap between its early and late arrival, and the squash of the lookups in flight fell by 1.9 ps to +19.8 ps, under its floor, with its data path unchanged.
     - Medium
     - The squash's logic was already SLVT, but its capture flip-flops were held in RVT by the flavour stage's hold guard of 20 ps (15.4 ps on their scan outputs). Registers now have a guard of 10 ps, and the live bits' capture flip-flops in LVT give the row +28.3 ps. The integration notes state that the input budgets can move by a few ps with any change of the layout.
     - Stage report at 1.1 GHz, r44 to r46
   * - G3. The flavour stage may now take launch and capture flip-flops to LVT, and the scan shift check copied the kit's flip-flop models under the RVT names only, so it could not elaborate the final netlist of r43 (``SDFHx1_ASAP7_75t_L``).
     - Low
     - The check copies the flip-flop models under the LVT and SLVT names too, as it did for the logic cells.
     - ``make check-scan`` on the final netlist, r46
   * - G4. The stage report at 0.909 ns on the layout of release 3.0 put the event counter's carry, among the other paths, at -12.3 ps, a row that the plan's gap did not list.
     - Low
     - None beyond the build to 0.909 ns, which took the row to +8.5 ps (r40) and, once the read enable had left it, to +33.5 ps (r42).
     - Stage report at 1.1 GHz, r39 and r46

Release 4.0.1
-------------

Release 4.0.1 hands the layout of release 4.0 to chip integration and test. It changes no mask and no synthesized RTL. The plan of the release was reviewed against the requirements, the constraints of modes ``func`` and ``shift``, the sign-off configurations and limits, the interface, the integration notes on modes and scan, the testbench's list of weaknesses, the flow's scan and settings files, the views and reports makefiles and runs r47 and r48, by a reader who ran no flow. Rows C1 to C4 below are its findings, and are not those of the same names in the review of release 1.0. Rows K1 to K4 were found while the release was built. Run r49 timed mode ``capture`` at the three levels, r50 recorded the figures again, and r51 is the release run.

.. list-table::
   :header-rows: 1
   :widths: 40 8 36 16

   * - Finding
     - Severity
     - Fix, or reason for none
     - Test or run
   * - C1. Mode ``capture`` keeps the clocks asynchronous, yet a ``scan_en`` window against both clocks implies a tester that may pulse them on one edge. At FF the ``cfg_clk`` registers are clocked 130 to 163 ps before the ``clk`` registers (r47), so in a capture cycle that pulses both, the ``clk`` registers loaded from ``u_cfg_port.request``, ``hold_we``, ``hold_addr`` and ``hold_wdata`` take the new value, and good parts fail their patterns while the mode passes.
     - Medium
     - The crossings keep their asynchronous bounds of mode ``shift``, each domain is timed on its own, and the interface (Modes) and the integration notes (Modes and scan) state the test rule: a capture cycle pulses one of the two clocks, or the ``clk`` registers loaded from ``cfg_clk`` are masked.
     - Sign-off's crossings and slack in mode ``capture`` at the three levels, r49 and r51
   * - C2. The flow reads the functional constraints, which hold ``scan_en`` at 0, so its net to every scan flip-flop's select pin, every clock gate's test enable and the ``scan_out`` gates had never been timed from the port or repaired for hold. Flip-flop to flip-flop paths in capture are those of ``func`` and the chains those of ``shift``, so a capture failure would be ``scan_en`` hold at FF with a minimum input delay of 0, or its slew.
     - High
     - Mode ``capture`` times ``scan_en`` with an input delay of 0 to 2.5 ns against each clock. On the layout of release 4.0 it passes without a change: worst ``scan_en`` hold +9.9 ps at FF (select pin of ``small_table[3].u_small.row[28].value[5]``), +15.5 ps at TT and +22.1 ps at SS; worst setup +3,542.9 ps at SS (to ``scan_out[8]``); no slew or load over its limit. The net is buffered as repair left it for the functional and shift paths, with its own input buffer. No metal-only change and no requirement on the test program's ``scan_en`` timing were needed, so no mask changes.
     - Setup at SS and hold at FF on the ``scan_en`` paths in mode ``capture`` at the three levels, r49 and r51; ``make report-scan-enable`` (``runs/capture_r49.txt``)
   * - C3. The reset crossing entries carried no modes, so in capture, with ``test_mode`` at 1 and the scan multiplexers free, ``rst_n`` reaches about 10,000 register and gate pins around its synchronizer and the reset scheme would fail at every level. The recorded figures sum endpoints and exceptions over the modes, so a third mode fails the record check by far more than 2%. The port entries of mode ``shift`` and the ``scan_en`` entry did not name capture.
     - Medium
     - Capture-only crossing entries of scheme ``other`` for both resets, with the tester's hold as reason (10,298 crossings from ``rst_n`` and 35 from ``cfg_rst_n`` in r49); the shift port entries extended to capture and ``scan_en`` given its budget; the locked capture clock entries landed with the mode. The figures were recorded again at the three levels (r50): timed endpoints 57,291 to 100,620, exceptions 20 to 29 and excepted endpoints 22,182 to 72,980, the same at every level; the power rose by 0.04% with the bench's random ``scan_in`` (72.257 mW at 1.1 GHz), and setup, hold and the other figures did not move.
     - Sign-off's crossings, sdc and record checks at the three levels, r49 to r51
   * - C4. The hand-off views and the project's per-mode reports stayed at two modes: the views were made for ``func`` and ``shift``, the view comparison treated ``scan_en`` as untimed, and the exception report looped over two modes, so the hand-off to test carried no capture constraints and no ``scan_en`` timing.
     - Medium
     - Standalone constraints of mode ``capture`` for each grade and corner, compared with the source constraints by ``make check-views``; the exception report over three modes. The timing model stays that of mode ``func``, and the integration notes (Hand-off views) state that ``scan_en`` is held to its budget in the capture constraints only.
     - ``make views`` and ``make check-views`` at the three grades, and ``make report-exceptions`` at each grade, r51
   * - K1. The crossing bounds of mode ``capture`` ignore clock latency, so on the paths from ``scan_en`` to ``scan_out`` between the two clocks the timer drops the reference register's clock arrival from the output delay, while a standalone file holds that arrival in the number. The first capture files were optimistic by 88.78 ps at the slow corner and 48.53 ps at the fast corner on those paths.
     - Medium
     - Each such bound gets, in the standalone capture files, an extra bound of its own to the outputs that its paths reach, shortened by that arrival and written with its reason. The func and shift files, the models, the LEF and the netlist did not change.
     - ``make check-views`` at the three grades, and ``make test-check-views`` with the case ``crossing_bound`` (r49)
   * - K2. With ``scan_en`` compared as one port group, a standalone file that lost its delay against ``cfg_clk`` left both worst slacks as they were, so the view check could not see it.
     - Low
     - ``scan_en`` is compared as two groups, by capture clock, and a group that has no path fails unless its mode lists it.
     - ``make test-check-views`` with the case ``scan_en_one_clock`` (r49)
   * - K3. The interface gave no value for ``scan_out`` in functional mode, so the bench, which now drives ``scan_in`` with random values, had nothing to hold ``scan_out`` to.
     - Low
     - The interface (Ports) states that ``scan_out`` is 0 in functional mode, since each chain reaches it through an AND with ``scan_en``, and the bench checks it in every functional run.
     - Model copy ``scan_in_passed`` (testbench document, Checks)
   * - K4. The figures of the layout of release 4.0 had not been carried into every document: the integration notes' estimates showed release 2.1 figures as current, and the exception endpoint counts of the 4.0 layout were in no run record.
     - Low
     - The documents open on the released design and label each earlier figure with its release. The exception report of each grade, over the three modes, is kept in the run record of r49.
     - Run records r49 to r51

