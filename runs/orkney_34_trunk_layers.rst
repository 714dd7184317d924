.. ============================================================================
.. orkney_34_trunk_layers.rst  orkney run 34, clock trunk on TopMetal2
.. ============================================================================

==============================================
orkney run 34: clock trunk on TopMetal2, trials
==============================================

The plan puts the stem and the level-1 and level-2 branches of the clock
tree on TopMetal2, with the top's signals at or below Metal5. The flow
routes every clock net on Metal2 to Metal5, so the trunk of run 33 lies on
Metal3 at twice the width and spacing. Run 34 tried two ways of moving it,
on the tree stage's database of run 33 (4_cts.odb) in scratch sessions
outside the flow, with 4 threads for global and 6 for detailed routing.
Nothing of it is in the flow yet.

One global route, trunk nets alone as clock nets
================================================

Run 27 had given all clock nets TopMetal1 and TopMetal2; the global router
then kept all trunk nets but one on Metal2 to Metal5 and took 17 signal
nets above Metal5. Here only the 18 trunk nets (``clock_root``,
``clock_centre``, ``clock_west_N``, ``clock_east_N``,
``clock_tapN_branch_1`` and ``clock_tapN``) kept the clock signal type,
with a clock layer range of TopMetal1 to TopMetal2 and a signal range of
Metal2 to Metal5. The router put 14 trunk nets on TopMetal1 and TopMetal2,
left ``clock_centre`` and ``clock_east_2`` on Metal5, and kept the two
short taps below Metal4. It again took 18 signal nets onto TopMetal1 and
TopMetal2, the nets that cross a partition or run along the north margin
between the west and east regions:

.. code-block:: text

   net16911   TopMetal1  1922.4 64.8 1929.6 1648.8
   net19346   TopMetal2  856.8 1497.6 7934.4 1504.8

The router does not hold a signal net to its range when the clock range
reaches higher, so layer ranges by net class cannot give the plan's split.

Two global routes
=================

The trunk is routed first and alone: every other net is marked special for
that pass, and both ranges are TopMetal1 to TopMetal2. The trunk nets are
then marked special and the rest is routed with the top's own settings
(flow/orkney/fastroute.tcl). The first pass's guides stay in the database
through the second. Both passes ended without overflow, and no signal net
has a guide above Metal5.

The detailed router first stopped on the trunk's guides:

.. code-block:: text

   [ERROR DRT-0155] Guide in net clock_root uses layer TopMetal1 (12) that is
   outside the allowed routing range [Metal2 (4), Metal5 (10)] with via access
   on [Metal1 (2)].
   [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers
   command instead.

It takes its range from the block, which the second pass had set to Metal5.
With ``set_routing_layers -signal Metal2-TopMetal2`` ahead of
``detailed_route`` it followed every guide and ended with no violation in
15 minutes. The extracted routed database at the slow corner (nominal
rules, propagated clocks) was compared with run 33's routed database before
its ECO. The next table compares the two routes.

=================================  ==================  ==================
Figure                             run 33, flow route  run 34, two passes
=================================  ==================  ==================
Trunk wire on TopMetal2            0                   7,206 um
Trunk wire on TopMetal1            0                   474 um
Trunk wire on Metal2 to Metal5     7,433 um            330 um
Signal nets above Metal5           0                   0
Detailed-route violations          0                   0
Tap arrivals, slow                 1.173 to 1.182 ns   1.167 to 1.185 ns
Tap spread, slow                   9 ps                18 ps
=================================  ==================  ==================

The wire below TopMetal1 is the via stacks at the buffers and the four taps
from the last buffer to the partition's ``clk`` pin (6 to 34 um). The
trunk's delay is set by its buffers, so the layer moves the taps by less
than 20 ps.

What was not run
================

The two passes ran in one session. The parasitic estimator then found no
route to the pins of the second pass's nets (1,001 ``EST-0026`` warnings
before the cap), so the flow's repair after global routing could not run
in that session as it stands. The first pass therefore needs a session of
its own, at the end of the tree stage, or belongs in the ECO stage, which
routes everything again and times on extracted parasitics. Neither was
built: the clean sign-off build of this commit's flow had started, and a
second build does not fit beside it. The trunk stays in signoff/pending
with this run as its third attempt, and with the method above as its fix.
