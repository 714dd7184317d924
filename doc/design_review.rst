.. ============================================================================
.. design_review.rst           Findings against the plan and their fixes
.. ============================================================================

=======================
Orkney-SVR plan review
=======================

1 Findings
==========

The plan was read against the requirements by readers who had no part in it.
Each finding below is a concrete case worked through the plan, with the fix
that the specification now carries and the run that covers it. Bench runs are
named by their ``+test`` argument, and own scripts by their make target.

.. list-table:: Findings against the first plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A slot is refilled at the end step's write-back while the old ray's last
       two projections are still in the occlusion pipeline. They land in the
       refilled slot, so the new ray clears against a foreign horizon and
       loses pixels.
     - high
     - Write-backs return in issue order at a fixed latency of 14 edges, and
       steps 0 and 1 of a ray take the start slope ``S0`` from their step
       count. A late write-back of the old ray is always overwritten by the new
       ray's own before it is read (specification, section 6.5). A one-bit
       generation tag was tried and fails when a slot is refilled twice within
       13 cycles by one-step rays.
     - ``short_rays`` (step limits 1 and 2), exactly-once check in every run
   * - 2
     - A strict rotation over all slots lets the last partial round cost a whole
       round. At 10 and 11 rays in flight the workload falls to 3,938 and
       3,944 steps per 1,000 cycles.
     - high
     - Issue the next occupied slot whose previous step was at least 7 cycles
       earlier (section 6.3).
     - ``workload``, throughput table of the reference model for 7 to 12 rays
   * - 3
     - The end token overtakes the last column's pixels when the frame's last
       ray ends just before the token is forwarded.
     - high
     - A partition forwards the token only when every launched column has sent
       its column-end record and its queues are empty (section 6.7).
     - ``last_longest``
   * - 4
     - Zero runs of rays that end together are expanded in the partitions and
       stall the march loops by about 10%.
     - high
     - One column-end record per ray, expanded in the top from a queue
       (section 8.4).
     - ``workload``
   * - 5
     - Registered valid and ready on both sides of a boundary give a four-cycle
       round trip, so a two-entry receiver drops beats or halves the rate.
     - high
     - Flop-to-flop boundary with a two-cycle round trip, four entries and ready
       low at two (section 7).
     - ``frames`` (random ``pix_tready``), one beat per cycle in ``workload``
   * - 6
     - In shift mode a 0 shifted into a reset synchronizer clears the chains it
       feeds.
     - high
     - With ``test_mode`` high every internal reset comes from its pin, in the
       top and in each partition (section 9).
     - ``make scan-shift``: the partition's 4 chains pass on its routed
       netlist, with zeros shifted through every reset flop; the top's 20
       chains passed on the placed netlists of the first scan insertion and
       wait for the routed top
   * - 7
     - A one-cycle core event is missed by ``clk_lite`` in about half the
       frames, and a register command acts twice in the core.
     - medium
     - Events are held for two ``clk`` cycles, and commands are taken by an
       edge detector (section 9).
     - ``lite_domain``
   * - 8
     - A register reset that falls just before the frame-start copy gives a
       frame a mixture of old, cleared and metastable constants.
     - medium
     - The copy waits for a ``clk`` copy of the register domain's reset state
       (section 8.1).
     - ``lite_domain``
   * - 9
     - The hop hold budget was sized for the easiest hop. The hop from
       ``u_march1`` to ``u_march2`` shares only the stem and needs 0.4 to
       0.45 ns.
     - medium
     - Partition port budgets sized for that hop, and the top's chain-end
       registers hang on the branch of the partition they face.
     - ``make checks`` (flat timing of the routed design): all 18 hops meet
       setup and hold in both modes at both corners (orkney runs 30 and 32)
   * - 10
     - A window row that starts 16 bytes before a 4 KB boundary crosses it in
       one burst.
     - medium
     - Bursts split at 4 KB boundaries (section 8.2).
     - ``boundary_4k``
   * - 11
     - The SRAM data-input hold was given as the address figure (0.85 ns and
       0.35 ns), not the Liberty's 1.03 ns and 0.40 ns.
     - low
     - Both figures are used in the hold-buffer budget.
     - ``make checks`` (hold-buffer share): 9.09% of the routed partition's
       cell area, 86 hold buffers on SRAM data inputs (march run 9); 8.98% of
       the routed top's, none on its staging SRAMs' inputs (orkney run 32)
   * - 12
     - About 5,000 scan flops already need 0.32 mm2, so the planned 0.36 mm2
       of partition cells was too small for a 52% outline.
     - low
     - The outline is recomputed from the first synthesis.
     - first synthesis and placed utilization, in the run records

2 Findings against the revised plan
===================================

A second reading of the revised plan gave the cases below. The specification
already carries each fix.

.. list-table:: Findings against the revised plan
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - With the eye at the height of flat ground, one step uncovers rows 0 to
       511, which is 64 beats from one step. The packer sends one beat per cycle,
       so the loop stops for about 63 cycles per ray.
     - high
     - Whole groups that one step uncovers leave as one run record, expanded in
       the top like the column-end records (sections 6.6 and 8.4).
     - ``workload``
   * - 14
     - Ray height advanced by shifts of the step is wrong once the horizon
       rises, because the correction is the slope change times the depth. Rays
       then take minimum steps over valleys and reach the step limit early.
     - high
     - The ray height is ``he + S * r`` from a multiplier that works during the
       SRAM read, with the slope after step ``k - 2`` (sections 5.3 and 6.4).
     - every image check against the reference model
   * - 15
     - When the last column is filled to row 1,023, the last beat leaves before
       the end token, so ``pix_tlast`` is never sent.
     - high
     - ``pix_tlast`` marks the 327,680th beat counted at the port, and the token
       only releases the next refill (section 8.4).
     - ``last_longest``
   * - 16
     - An asynchronous register reset that falls 1 ns before the frame-start
       copy changes the constants while they are copied, and timing analysis
       does not cover that path.
     - medium
     - ``lite_rst_n`` is synchronized to ``clk``, the copy stops first and the
       registers clear two cycles later (section 9).
     - ``lite_domain``, ``resets``
   * - 17
     - A core reset alone clears the divider as the gate's latch closes, which
       can glitch ``clk_lite_out`` and then stops it during the reset.
     - medium
     - The divider clears only while both resets are asserted, and each reset
       has a stated minimum length (interface, section 6).
     - ``resets``
   * - 18
     - Run and column-end records of rays that end together arrive in bursts of
       2 x 4 x ``N`` records, up to 96 at 12 rays in flight. A queue of 48
       records fills, the pixel chain backs up and the loops stall for about a
       tenth of each round.
     - high
     - A queue of 96 records in flops beside the pixel output (section 8.3).
       The staging SRAMs were used first, but they stand 7 mm west of the
       pixel output, so every record crossed the die twice in a cycle.
     - ``workload``

3 Faults found in the built design
==================================

The faults below were found in the laid-out design against the requirements,
the specification and the interface document. Each was repaired in the RTL and
the documents together, and the layout was built again at both levels.

.. list-table:: Faults found in the built design
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A step past the block maximum is 8 posts of depth, which moves
       ``8 max(|dx|, |dy|)`` posts across the window, up to 16 at a column step
       of 177. Walls at ``x = 56`` (reset column step): eye 0 column 11 steps
       from ``x = 47.96`` to ``56.42`` over the wall and shows terrain to row
       166 instead of 313.
     - high
     - The long step's exponent is 7, 6 or 5 by the ray's direction, so it
       stays within 7 posts along each axis and every footprint that it passes
       lies in the dilated block (specification, sections 5.3 and 6.2).
     - ``wall_reach`` (cases ``wall_reach`` and ``wall_wide``), the model's
       long-step self-check
   * - 20
     - An ``IRQ_STATUS`` event that lands at the ``clk_lite`` edge that takes a
       read and a clearing write together is cleared at the next edge, where the
       write takes effect. The read returned 0, so the event is lost.
     - medium
     - The clear spares the events that landed at the edge that took the write
       (interface, section 5.2).
     - ``short_rays`` (FRAME_DONE at three offsets), ``axi_error``
       (AXI_ERROR and FRAME_DONE)
   * - 21
     - ``rst_n`` alone cleared the frame's pose, so a ``CMD.REPEAT`` after it
       renders yaw 0 from post (0, 0) at height 0, and ``STATUS.POSE_ID`` reads 0.
     - medium
     - The pose has no asynchronous reset and clears only while both resets are
       asserted (specification, section 9).
     - ``short_rays``
   * - 22
     - ``rst_n`` cleared the core flops that the register domain reads at the
       pin. ``frame_done`` crosses the strip to 32 loads of the frame counter and
       the ``IRQ_STATUS`` bit, so a reset inside their setup window can load a
       mixed count or leave the bit metastable.
     - medium
     - Those flops take a copy of ``rst_n`` whose assertion also passes a
       2-stage synchronizer, so they change only at ``clk`` edges
       (specification, section 9).
     - ``make status-resets``
