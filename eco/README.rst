Release 2.2 change
==================

Release 2.2 adds CONTROL.TRAIN_MISPREDICT_ONLY and ID revision 3 to release 2.1 as a metal-only change. The RTL, testbench, model, constraints and flow of release 2.1 stay as they are, so that ``make`` builds the layout of release 2.1 from them. The change to the sources is two patches in this folder, which ``make eco-sources`` applies to a copy of ``rtl/`` and ``tb/`` in ``build/eco/src``, the RTL patch first.

* ``train_mispredict_only_rtl.patch``: the bit's register, its read-back in CONTROL, the gate on the low-confidence flag and the new ID.
* ``train_mispredict_only_bench.patch``: the bit in the reference model and the testbench's new checks and runs, described below.
* ``design.json`` and ``design_1000.json``: the design descriptions of the patched copy at 800 MHz and 1 GHz, which the sign-off configurations ``bpu-eco`` and ``bpu_1000-eco`` name.
* ``eco.mk``: the make rules of the change (sources, start check, change stage, route of the change's nets, equivalence, the comparison with release 2.1 and the targets ``signoff``, ``views``, ``check-views`` and their ``-2.1`` forms).

The layout of release 2.2 is made by the change stage on the routed database of release 2.1 (Braniewo BPU design specification, The first metal-only change).

Testbench and model
-------------------

Release 2.2 adds CONTROL bit 2, TRAIN_MISPREDICT_ONLY, and raises ID to 0x42505503. The patched copy has twelve runs. The three runs of ``test=random`` become one, and two new runs are added. Of the runs that release 2.1 already has, only ``test=regport`` writes the new bit, with random data in its phase sweep, and the CONTROL writes of the other runs clear it.

The model holds the bit with reset value 0 and clears the low-confidence flag that it records in cycle 5 while the bit is 1, so the bit applies at the prediction as PREDICT_DISABLE does. CONTROL reads back bits 2:0 and ID reads 0x42505503.

In every run the bench takes each CONTROL and THRESHOLD write from the model's register access in cycle *W*. It applies TRAIN_MISPREDICT_ONLY and THRESHOLD to the predictions delivered from *W* + 2 on, and TRAIN_ENABLE to the resolves presented from *W* + 1 on. From these it checks the flag that the model records for every prediction that pushes history, and the pending state that every accepted resolve leaves in the next cycle. The reads of ID and CONTROL in every run expect 0x42505503 and bits 2:0.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - What it shows
   * - ``+test=random +seeds=3``
     - Seeds 1, 2 and 3 of ``test=random`` in turn. Each later seed starts from both resets at the same ``clk`` cycle and ``cfg_clk`` phase as a run of its own, with the bench's random streams, branch state and fetch settings set as at time 0, so that its stimulus and checks are those of a separate run with ``+seed`` alone. Each seed ends with the register dump and summary line of such a run, and the three summary lines equal those of the three separate runs at 1.25, 1.111 and 1.0 ns. ``+seed=N`` without ``+seeds`` still runs seed *N* alone.
   * - ``+test=mispredict_only``
     - THRESHOLD at 1023 and every branch resolved as predicted, so that a branch trains exactly when its record keeps the flag. The bit is set and cleared in each combination of PREDICT_DISABLE and TRAIN_ENABLE. For each write a burst with a lookup in every cycle starts when the request rises, so that the write falls inside it with resolves of earlier branches of the burst in flight. The bench finds the lookups of *W* - 5 and *W* - 4 and checks that only the first of them keeps the old flag, that TRAINED grows by exactly the number of flagged branches, that DROPPED does not grow, and that the model's trainer starts exactly those tags in ring order. With TRAIN_ENABLE at 0 the first two branches resolve at once and train nothing, and the rest are held until TRAIN_ENABLE is 1 again. Then single branches, three mispredicted and three correct for each combination with the bit set, and three correct with it clear, each checked against TRAINED. Then ``rst_n`` in traffic with the bit set, after which CONTROL must read 0x1 and every branch of a burst must train. Then 24 random CONTROL writes of all three bits and THRESHOLD writes in traffic with mispredicts, held branches and late resolves.
   * - ``+test=regport_phase``
     - Register transfers with lookups, resolves and repairs going on, while ``cfg_clk`` runs at *k* ``clk`` periods plus 37 ps, so that its edges drift through the ``clk`` period. A ``cfg_clk`` edge is never placed within 4 ps of a ``clk`` edge. Random reads of every register, writes of CONTROL and THRESHOLD, back-to-back transfers and skewed payloads continue until the ``cfg_clk`` edge that captures a request and the one that first samples the acknowledge have each fallen in all sixteen sixteenths of the ``clk`` period, after at least 64 transfers and at most 600. ID, CONTROL, THRESHOLD and CONFIG are checked where they are read. The other runs keep ``cfg_clk`` at a whole number of ``clk`` periods.

The patched bench also reads these variables of ``ref_model``.

.. list-table::
   :header-rows: 1

   * - Variable
     - Use
   * - ``hold_wdata`` bits 2 and 0, and the THRESHOLD writes through ``request_sync_2``, ``acknowledge``, ``hold_we`` and ``hold_addr``
     - The cycle and value of each write of TRAIN_MISPREDICT_ONLY, TRAIN_ENABLE and THRESHOLD
   * - ``record_low_confidence``
     - The flag of every prediction that pushes history
   * - ``tag_pending``
     - The pending state after every accepted resolve
   * - ``request``, ``acknowledge_sync_1``
     - In ``test=regport_phase``, the ``cfg_clk`` edges of each crossing

All twelve runs pass on the patched copy with ``make bench-periods`` at 1.25, 1.111 and 1.0 ns, in 9.4, 8.9 and 11.0 s. ``test=random +seeds=3`` takes 1.0 to 1.7 s, ``test=mispredict_only`` 0.6 to 0.9 s and ``test=regport_phase`` 0.3 to 0.6 s. Both edges were shown four times at each period, and after the ``clk`` reset 28, 30 and 32 of 28, 30 and 32 branches trained at 1.25, 1.111 and 1.0 ns. ``test=regport_phase`` met every phase in 64, 64 and 75 transfers. The release 2.1 RTL fails all twelve runs of the patched bench at 1.25 ns. Sign-off's design and bench checks pass on the patched copy with ``eco/design.json`` and its twelve runs.

The following figures were taken with fourteen runs, before the three random runs were merged, and have not been repeated on the twelve. ``make bench-four-state`` passed all fourteen at 1.25 and 1.0 ns with the same results. Sign-off's coverage check gave 100% of lines and 97.71% of branches (the three branches missed are saturations of a weight and of the confidence, outside the change), and its mutants check caught 29 of 30 and 20 of 20 in control logic. The survivor is a constant bit of the reset walk's row counter, in logic that the change does not touch. Only one mutant of that draw lay in the new logic, the write enable of the bit, and ``test=regport_phase`` caught it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Patch
     - Caught by
   * - TRAIN_MISPREDICT_ONLY registered once more before it clears the flag, so it applies one lookup late
     - ``tests/cases/mispredict_only_late``
     - ``test=mispredict_only``, at the TRAINED read after the first set edge (``cfg_rdata`` differs from the model)
   * - TRAIN_MISPREDICT_ONLY applied at the resolve instead of the prediction
     - ``tests/cases/mispredict_only_at_resolve``
     - ``test=mispredict_only``, ``prd_conf`` differs from the model after the first set edge

The fault patches apply with ``patch -p1`` in the patched copy, and were run with the twelve runs at 1.25, 1.111 and 1.0 ns. With the late fault, ``test=mispredict_only`` is the only run that fails at 1.25 and 1.111 ns, and ``test=regport_phase`` fails as well at 1.0 ns. With the fault at the resolve, ``test=regport`` and ``test=regport_phase`` fail as well at all three periods.

The new checks were run once on bad inputs, in copies kept outside the repository, with model copies built as the design as well, so that only the bench's own checks could see the change. A model that applies the bit one lookup late fails the flag check in ``test=mispredict_only``, ``test=regport`` and ``test=regport_phase``, and one that applies it at the resolve fails the pending check in ``test=mispredict_only``. One in which a mispredict trains with TRAIN_ENABLE at 0 while the bit is set fails the pending check, one that keeps the bit through ``rst_n`` fails the flag check after the reset, and with that check removed the CONTROL read after the reset. One that leaves the bit out of the CONTROL read fails ``test=regport`` and ``test=regport_phase``. Bench copies run on the patched RTL fail as follows: one that puts the edge at *W* - 5 on the TRAINED count, and with that check removed on the list of started tags, and with that removed on the check of the lookups at *W* - 5 and *W* - 4. One whose pending rule ignores TRAIN_ENABLE fails the pending check, one whose expected count ignores TRAIN_ENABLE at the resolve fails the TRAINED count of the first step with TRAIN_ENABLE at 0, one whose single-branch rule ignores the bit fails on TRAINED, and one with no drift fails ``test=regport_phase`` on the phases.

Not shown: the checks that the lookups at *W* - 5 and *W* - 4 exist and have low confidence, that DROPPED does not grow, the count of shown edges, the burst count after the reset, and the check that a resolved branch had a recorded flag have not been seen to fail. The burst starts when the request rises, so the edge falls at nearly the same place in every burst. No ``cfg_clk`` edge meets a ``clk`` edge within 4 ps. No CONTROL write waits through ``rst_n``.
