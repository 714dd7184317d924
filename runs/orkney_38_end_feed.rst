.. ============================================================================
.. orkney_38_end_feed.rst      orkney run 38, supply fed at the strap ends
.. ============================================================================

===================================================
orkney run 38: supply fed at the ends of the straps
===================================================

The top's supply pins are its TopMetal2 straps, which run east to west over
the whole core. Sign-off's IR check feeds a net along every block pin on
its highest layer, so the Release 1.0 figure (0.067%, orkney run 35) held
each strap at the supply over its whole length. The kit has no layer above
TopMetal2, so the chip can reach the straps only at their west and east
ends. A hand estimate had put the drop at the middle of a strap at about
1.4% when fed from both ends, against the top's share of 1.0%.

Run 38 is sign-off's power and IR checks on the layout of orkney run 35,
with feed points 1 um inside both ends of each strap that spans the core
(82 on VDD and 84 on VSS, written from that layout into a scratch copy of
the configuration). The command was
``signoff run ... --only power,ir -j 1``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 723 s
   FAIL  ir           0 of 2 items passed, 910 s
           fail drop/VSS: 1.0838 % (at most 1), 13 mV at u_march1 (3500.74, 859.905)
           fail drop/VDD: 1.1209 % (at most 1), 13.5 mV at u_march1 (3500.74, 859.991)

The worst point lies over ``u_march1`` near the middle of the strip, where
the straps are farthest from both ends. Nearly all of the drop is along
the straps, since the same layout fed along the whole strap dropped
0.067%.

Fix
===

The straps are 6.00 um wide instead of 4.00 um, at the same pitch of
40 um, which cuts their resistance by a third. The gaps between straps
narrow from 16 um to 14 um, which still holds the clock trunk's TopMetal2
wires in the south band. At the old offset of 10 um the grid stopped with

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (835.2800, 1651.3600) - (7943.8800, 1667.2000) on TopMetal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

because the last VSS strap then filled the north margin and left no room
for the short VDD strap that the channel repair adds over the partitions.
An offset of 12 um moves every strap up by 1 um and leaves that room. Of
the widths and pitches tried on the floorplan of run 35 (4 um at 28 and
30 um, 5 um at 32 um, 6 um at 40 um with offsets of 8, 10 and 12 um), only
5 um at 32 um and 6 um at 40 um with an offset of 12 um built.

The sign-off configuration now feeds the supply at the strap ends for
every run. scripts/power_sources.tcl writes the feed points from the top's
layout into signoff/orkney_power.toml (``make power-sources``), which the
configuration includes. The committed file was written from the new grid
on the floorplan of run 35.

The next table gives the figures. The last column comes from orkney run 39,
the first whole build with the wider straps (orkney_39_release_trial.rst).

==============================  =============  ===============  ===============
Figure                          Run 35, pins   Run 38, ends     Run 39, ends
==============================  =============  ===============  ===============
Strap width                     4.00 um        4.00 um          6.00 um
Worst static drop, VDD          0.067%         1.121%           0.818%
Worst static drop, VSS          0.041%         1.084%           0.789%
==============================  =============  ===============  ===============

The drop at the strap ends assumes that the chip holds each end at the
supply. The chip's own drop up to those points is outside this figure and
counts against the chip's share of the budget.
