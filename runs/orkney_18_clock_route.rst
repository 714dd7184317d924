.. ============================================================================
.. orkney_18_clock_route.rst   orkney runs 18 to 23, tree and global route
.. ============================================================================

================================================
orkney runs 18 to 23: clock tree and first route
================================================

The top was taken from synthesis against the routed partition's views
through its clock tree, and stopped in global routing. Every figure here
rests on placement parasitics, so all are estimates.

Run 18 balanced every branch of the top to the latest one. One clock gate
of synthesis served both the step count, placed in the east region, and the
march cycles, placed in the west, so its branch crossed the strip after the
gate and arrived at 9.4 ns. Every other branch was delayed to match (up to
80 delay stages), and hold repair then stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 7144 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6075 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Run 19 moved that gate to its registers' centre, 3.6 mm away, and its
enable path then missed by 6.8 ns. Run 21 splits such a gate instead: a copy
beside the far registers takes them over on the same enable, and the
capture enable is now registered so that it can cross the strip. Branches
are balanced to the partitions' register arrival (4.128 ns) rather than to
the latest branch. Run 21 also showed every scan flop's enable failing from
the scan_en pin across the strip; the flow's constraints now take scan_en
and test_mode out of timing, as the sign-off modes hold them constant.

The tree of run 22 read, by the tap report on the tree's database with
placement parasitics:

.. code-block:: text

   Corner slow                    Corner fast
   tap_spread_ns   0.022  pass    tap_spread_ns   0.020  pass
   insertion_ns    5.191  FAIL    insertion_ns    3.340  pass
   skew_ns         1.276  FAIL    skew_ns         1.211  FAIL

The top's own registers arrive from 3.92 to 5.19 ns and the partitions'
from 4.40 to 4.92 ns at the slow corner. Setup repair after the tree ended
with no failing endpoint; hold repair left the AXI4-Lite read data at
-1.29 ns (RSZ-0064, 386 hold buffers). An early sign-off run on this
database found the staging SRAMs' port-B clock pins unclocked: the script
lists sinks by instance, so the second clock pin of each SRAM was dropped.
The script now joins it to the same leaf net; that fix has not been run.

Global routing overflowed in runs 22 and 23:

.. code-block:: text

   Total          3313489        484737           14.63%   14 / 12 / 18499
   [ERROR GRT-0116] Global routing finished with congestion.

Its congestion report puts all of the overflow in the west region beside
and above the staging SRAMs, which stand turned with their pin edges facing
across a 60 um gap. Every FIFO net leaves that gap upward on Metal2 and
Metal4. Run 23 lowered the top's routing reserve (Metal2 0.30, Metal3 0.25)
and still overflowed by 15,951. The floorplan must change: the SRAMs lying
flat in the south-west corner with their pin edges facing across a gap that
opens east to the logic, or further apart.

=====  ==============================================  ========================
Run    Change                                          Result
=====  ==============================================  ========================
18     branches balanced to the latest                 6,075 hold buffers, stop
19     far gate moved to its registers                 enable -6.8 ns
21     gate split, registered capture                  scan_en paths fail
22     scan_en, test_mode out of the flow's timing     tree built; GRT 18,499
23     top routing reserve lowered                     GRT 15,951
=====  ==============================================  ========================

Run 24 laid the SRAMs flat, stacked in the south-west corner with a 100 um
gap that opens east. A global route of its placement before repair (a
session of its own, the top's reserve) overflowed by 1,907 against 15,951,
all of it over the upper SRAM, where nets from the gap cross northward to
the logic above instead of going round. The logic above the SRAMs placed
worse, though: the placed worst setup is -3.49 ns (CORDIC, u_view to
u_rays, the frame counter), against -0.83 ns in run 17. After its tree,
hold repair inserted 6,273 hold buffers on 6,789 failing endpoints, and the
flow's global-route stage then stopped in legalization after the antenna
diodes went in:

.. code-block:: text

   [WARNING DPL-0005] Overlap check failed (14).
   [ERROR DPL-0033] detailed placement checks failed.

=====  ==============================================  ========================
Run    Change                                          Result
=====  ==============================================  ========================
24     SRAMs flat in the south-west corner             GRT check 1,907; placed
                                                       WNS -3.49 ns; 6,273 hold
                                                       buffers; DPL-0033
=====  ==============================================  ========================

Not run: detailed routing, GDS, the top's sign-off run, flat timing and the
routed tap report.
