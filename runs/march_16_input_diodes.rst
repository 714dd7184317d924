.. ============================================================================
.. march_16_input_diodes.rst   Input diodes, march runs 16 to 18, orkney 45
.. ============================================================================

=============================================================
march runs 16 to 18 and orkney run 45: partition input diodes
=============================================================

The strict antenna check on Release 1.1's layout (orkney_44_antenna_check.rst)
found 33 hop nets into ``u_march1`` to ``u_march3`` with ratios up to 295,
each ending at a hold buffer behind a partition input. The partition's
flow now places an ``sg13g2_antennanp`` beside each cell that a signal
input drives, and both levels' LEFs carry the antenna areas of their pins.
These runs tried the change before the release build. All ran at commit
9526774 or later in scratch build folders.

1 Where the diodes go
=====================

The diodes were first placed before global routing, on the partition's
``4_cts.odb`` of march run 15. By then the hold buffers at the inputs fill
the partition's west edge, and the legalizer moved 152 of the 164 diodes
more than 5 um from the cell they protect, the farthest 106 um
(``px_in_data[21]``). Placed at the end of the placement stage instead,
after setup repair and before the tree, the farthest was 7.6 um. The hook
therefore runs there (``POST_DETAIL_PLACE_TCL``). After the tree, all 164
input nets still held their diode on the port's own net, and hold repair
had put its buffers behind it.

2 Global routing
================

March run 16 (4 threads) and run 17 (8 threads, the release's count) both
stopped in the global-route stage, at the incremental route after timing
repair:

.. code-block:: text

   violation type: Vertical congestion
       comment: capacity:17 usage:18 overflow:1
       bbox = (475.2000, 943.2000) - (482.4000, 950.4000) on Layer -
   [ERROR GRT-0116] Global routing finished with congestion.

The stage's first global route had no overflow (24.6% of resources used),
and the one gcell lies in the middle of the partition, far from the
diodes. Release 1.1's build passed the same step with a slightly different
placement. The incremental routes after repair now pass with such
congestion (flow/march/global_route.tcl), and the first route must still
be clean. Run 18 repeated the stage at 8 threads from run 17's tree: the
global route finished, the detailed router started from 12,955
violations and ended with none, and the stage's antenna repair found 3
nets and placed 4 diodes. The route after that repair ended with no
violation and no antenna net. The partition has 2,673 mm of wire against
2,663 mm in Release 1.1.

========================================  =============  ===========  ============
Figure                                    march run 15   run 16, 17   run 18
========================================  =============  ===========  ============
Input diodes                              none           164          164
Farthest diode from its cell              none           7.6 um       7.6 um
Global route after repair                 passed         GRT-0116     passed
Clock slack at global routing             -0.535 ns                   -0.543 ns
Detailed route violations                 0                           0
Wire length                               2,663 mm                    2,673 mm
========================================  =============  ===========  ============

3 Top with annotated views
==========================

Orkney run 45 built the top to global routing at 3 threads with the
partition's placed views, whose LEF now carries the antenna areas. The top
read the LEF without a message, placed 105 diodes at its own cells that a
partition output drives, and its global-route stage found 163 antenna
violations and cleared them in three rounds (175 diodes). The run was
stopped in detailed routing, since it was built from placed views. The
partition's and the top's placement checks (``make check-flow
check-floorplan``) passed on that build.

4 Not run
=========

Runs 16 to 18 stopped at routing and were not signed off. The release
build is the first to carry the diodes through the ECO and sign-off.
