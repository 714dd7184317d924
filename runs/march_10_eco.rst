.. ============================================================================
.. march_10_eco.rst            march run 10, timing ECO on the routed layout
.. ============================================================================

=====================================================
march run 10: timing ECO on the routed partition
=====================================================

Run 10 rebuilt the partition from an empty build folder, synthesis to GDS
and its timing views, on 8 threads. The RTL and the flow up to routing are
those of run 9, and routing gave the same layout: the flow's own repair at
global routing again reported 847 endpoints with setup violations and
inserted 129 hold buffers. A new stage, ``make eco-march`` (flow/eco.tcl),
then worked on the routed database before the finish stage.

Rebuffer chains
===============

Run 9's sign-off missed setup by 0.151 ns on one endpoint,
``u_core.u_sample.e4_slot[2]`` to ``u_core.u_loop.e5_x[7]``, through 22
single-fanout ``rebuffer`` cells (3.1 ns). The routed database holds 624
rebuffer cells, and 170 of them stand in 15 chains of three or more. The
chains are not repeaters on long wires. Their cells lie within about 30 um
of each other and of the driver (for the 22-cell chain, driver ``_50757_``,
an a21o, at 527, 1,092 um, every cell within 35 um), and every chain's head
net has three pins, the driver and two loads. Repair at global routing
(move sequence ``UnbufferMove SizeUpMove SwapPinsMove BufferMove CloneMove
SplitLoadMove``) buffered the same net again and again while it isolated
one load from the other, on global-route parasitics that read setup about
0.4 ns worse than sign-off (WNS -0.463 ns at global routing in run 9). The
cause is in the flow's repair at global routing; the chains that it leaves
are removed by the ECO, by name.

ECO stage
=========

The stage reads ``5_3_fillcell.odb`` with the slow, typical and fast
libraries loaded, extracts parasitics, removes every rebuffer chain of
three or more cells (the names are passed one by one, because
``remove_buffers`` with an empty list strips every buffer in the design),
and repairs design rules, setup (margin 0.23 ns) and hold (margin 0.04 ns)
on the extracted parasitics, with placement estimates for the nets that
repair changes. Only new and resized cells are legalized; the others are
locked around ``detailed_placement``. The session's log:

.. code-block:: text

   eco routed    slow  setup   0.024 ns  hold   0.175 ns
   eco routed    fast  setup   2.319 ns  hold   0.063 ns
   [INFO RSZ-0026] Removed 170 buffers.
   [INFO RSZ-0094] Found 30 endpoints with setup violations.
   [INFO RSZ-0040] Inserted 1 buffers.
   [INFO RSZ-0051] Resized 5 instances: 5 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0033] No hold violations found.
   eco repaired  slow  setup   0.237 ns  hold   0.175 ns

The setup margin of 0.23 ns allows for the sign-off's slow corner, which
extracts with maximum RC: this session read run 9's layout at +0.024 ns
where the sign-off read -0.151 ns.

The first two attempts to route only the changed nets failed. The router
could not read back wires that it had itself ended off the track grid at
ports and macro pins (``DRT-1010 Unsupported non-orthogonal wire``, 33 nets
an attempt, all at SRAM or port pins), and with those nets cleared as well
it started from 401,447 violations on the kept wires and was stopped. The
stage now clears every signal and clock wire and routes the partition
again from a new global route, which took about 25 minutes on 8 threads,
as the flow's own routing does. Global routing had no overflow, detailed
routing ended with no violation, and antenna repair took three rounds
(39 nets, then 1, then none).

Results
=======

The partition's timing before and after the ECO is compared in the next
table. Sign-off figures are from ``signoff run --only parasitics,slack`` on
run 10's finished layout; the whole sign-off run is in runs/signoff.csv.

=====================================  ============  ============
Figure                                 Run 9         Run 10
=====================================  ============  ============
Setup, func slow, sign-off             -0.151 ns     +0.076 ns
Hold, worst, sign-off                  +0.061 ns     +0.042 ns
Setup, slow, ECO session               +0.024 ns     +0.137 ns
Hold, fast, ECO session                +0.063 ns     +0.039 ns
Rebuffer cells in chains of 3 or more  170           0
Wire length                            2,662,979 um  2,661,571 um
DRC markers, antenna violations        0, 0          0, 0
=====================================  ============  ============

Hold buffers
============

The partition's hold buffers took 9.09% of cell area in run 9, under the
limit of 10%. The flow repairs hold with a margin of 0.15 ns
(``HOLD_SLACK_MARGIN``), because sign-off read SRAM data paths up to 90 ps
worse than the flow did (``u_refill.post_data[6]`` to an SRAM ``B_DIN``,
repaired to +0.150 ns and signed off at +0.061 ns). Most of the 6,012 hold
cells serve real minimum budgets rather than flow artefacts: the chain
outputs must hold 0.35 ns past the mean clock arrival
(``set_output_delay -min -0.30``), the SRAM inputs need 0.318 ns of hold,
and every scan hop from Q to SCD needs a delay cell. The partition has no
generated clock, so the two-corner sessions of the flow do not add phantom
misses here. Now that the ECO repairs hold on extracted parasitics, the
flow's margin can come down in a later run; that run was not made.

Not run
=======

The flow's own repair at global routing was not changed (a move sequence
without ``buffer`` and ``split`` at that stage only), because that would
rebuild the partition from the floorplan. The ECO does not emulate the
sign-off's per-corner RC; its margins were set from run 9's figures.
