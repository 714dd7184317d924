.. ============================================================================
.. orkney_25_upright_srams.rst orkney runs 25 to 30, placement to GDS
.. ============================================================================

=============================================================
orkney runs 25 to 30: SRAMs against the west edge, to the GDS
=============================================================

Every figure here before detailed routing rests on placement parasitics and
on the partition's timing views, so all are estimates. Timing figures come
from single-corner sessions with the sign-off constraints of each mode and
propagated clocks after the tree.

Run 24's worst paths
====================

The project's timing report on run 24's placement (3_place.odb, func, slow)
read a worst setup slack of -3.492 ns on 205 endpoints: the CORDIC's
iteration, the column steps into the ray setup, the frame-origin products
and the frame counter. Three causes were read from the paths and the logs:

- Run 24's synthesis had been kept from before the flow's constraints took
  ``scan_en`` and ``test_mode`` out of timing (its 1_synth.sdc has no such
  false path), so placement and repair timed every reset pin from
  ``test_mode`` across the strip: 8,153 failing endpoints and -9.77 ns in
  the flow's own view, against 205 in the sign-off view. The resize step
  then inserted 6,917 buffers, and setup repair chains of up to 13
  ``sg13g2_buf_1`` on the CORDIC's path (``rebuffer*``, 2.6 ns of it).
- ``frame_done`` entered the frame counter as the carry-in of a 32-bit
  adder, after crossing the strip from the east region:

  .. code-block:: text

     3 0.086 0.549 0.668  9.178 ^ u_pixels.done_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     4 0.106 0.401 0.563  9.741 v _12265_/Y (sg13g2_nor2_2)
     ...                             (31 more nand2/nor2b stages)
     1 0.032 0.475 0.416 19.510 ^ _12297_/Y (sg13g2_xnor2_1)
                                    -3.223   slack (VIOLATED)

- The SRAMs lying flat in the corner pushed the logic north of them.

ABC's mapping under a delay target (``map -D``) was tried on the top's
netlist before placement and changed no path's depth (CORDIC 32 stages,
frame counter 33, ray setup 28 to 37, in each try), so synthesis was left
as it was.

Run 25: placement
=================

Changes, all from the reads above:

- Synthesis from the current constraints (the stage reruns whenever
  ``flow.sdc`` changes; run 24's stamp had been rewritten by hand).
- The frame counter increments on its own value, with ``frame_done`` as
  the enable (``rtl/orkney/orkney_registers.sv``, a change after the RTL
  freeze; the bench passes all 8 runs).
- The staging SRAMs stand upright (R90) against the west edge of the core,
  one above the other and 40 um apart, with their pins facing east into
  the region's logic. TopMetal1 straps cross their Metal4 supply pins and
  join them through via stacks (check_power_grid on the floorplan: 440
  stacks a net on each SRAM). The north and south pin rows start 20 um east
  of them; the first attempt took the SRAMs' edge from their unplaced
  instances and put the pose pins over u_march0, which the floorplan check
  caught (145 pins outside the west region), and was rerun.
- The floorplan check holds the SRAMs' orientation; on a copy of the
  database with one SRAM turned to R0 it failed:

  .. code-block:: text

     FAIL  two staging SRAMs in the west region: u_staging.u_low.u_macro
     FAIL  staging SRAMs R90 against the west edge, pins facing east: {u_staging.u_low.u_macro R0}

The flow's placement then found 16 failing endpoints before its setup
repair, against 8,095 in run 24, and took 5 minutes against 25.

===========  ==========  ==========  ==========  ========================
Corner/mode  Setup WNS   Setup TNS   Hold WNS    Source
===========  ==========  ==========  ==========  ========================
slow, func   +0.155 ns   0           -0.272 ns   3_place, ideal clocks
fast, func   +3.362 ns   0           -0.101 ns   3_place, ideal clocks
slow, shift  +0.643 ns   0           -0.272 ns   3_place, ideal clocks
===========  ==========  ==========  ==========  ========================

The worst path is the core reset's release into the east region
(runs/worst_paths_orkney.txt).

Run 25: the first tree
======================

The side branches of the top were started at the end partitions' taps.
Every clock gate still hung on the nearest buffer of its side's branch
through a buffer of its own, and up to 60 gates then loaded one trunk
buffer (``clock_top_east_rise_1``, 60 loads, 0.87 ns). Gated branches
arrived up to 5.66 ns against a target of 4.10 ns, and the flow's hold
repair found 4,999 failing endpoints. The gates' buffers, which the script
places on one point, had also been fixed in the band where a gate stood
there, which stopped run 24's global-route stage in legalization
(DPL-0033, 14 overlaps among ``clock_gated_*_feed`` and ``_drive``); they
are now left to legalization.

Run 26: a branch for the gates
==============================

The clock gates of each region hang on a branch of their own from the
root (``clock_gates_west``, 31 gates; ``clock_gates_east``, 110 gates),
under which the tree builder builds a tree to their clock pins; it takes a
gate's clock pin as a sink. The side branches start at the root again,
which reaches both regions sooner than the taps. A gate with registers
alone drives its head without the extra drive buffer. The target is the
partitions' register arrival or the latest branch, capped at 4.5 ns, and
the stem's delay moves the partitions to it.

The branches then arrived from 2.9 to 4.1 ns before balancing and were
all delayed to the target of 4.213 ns; none was late. Hold repair after
the tree found 1,797 failing endpoints in the flow's two-corner session
and inserted 252 hold buffers. That session reads the fast corner's clock
network with slow-like delays (``clock_gates_west_run_*`` 0.216 ns, where a
session of the fast corner alone reads 0.12 ns), so most of those
endpoints do not fail in a session of one corner:

===========  ==========  ==========  ==========  ========================
Corner/mode  Setup WNS   Setup TNS   Hold WNS    Source
===========  ==========  ==========  ==========  ========================
slow, func   -0.031 ns   -0.41 ns    +0.235 ns   4_cts, 17 endpoints fail
fast, func   +2.779 ns   0           +0.028 ns   4_cts
slow, shift  +1.109 ns   0           +0.235 ns   4_cts
fast, shift  +4.830 ns   0           +0.028 ns   4_cts
===========  ==========  ==========  ==========  ========================

The 17 setup misses are the staging SRAM's read data into its capture
flops. The tap report on this database with placement parasitics:

.. code-block:: text

   tap_spread_ns (slow)        0.022      0.100     pass
   insertion_ns (slow)         5.086      5.100     pass
   skew_ns (slow)              1.088      0.700     FAIL
   tap_spread_ns (fast)        0.020      0.100     pass
   insertion_ns (fast)         2.660      5.100     pass
   skew_ns (fast)              0.490      0.700     pass

At the slow corner the top's registers arrive from 3.998 to 4.931 ns and
the partitions' from 4.568 to 5.086 ns; a partition's own registers spread
0.50 ns from its clk pin (2.812 to 3.308 ns), against the 2.524 ns that
its view's clock tree path gives, so the top is balanced about 0.5 ns
early against the partitions' mean.

Global routing of run 26 (with the antenna diodes at the partition pins,
1,025 of them) finished with no overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          471806        149275           31.64%             0 /  0 /  0
   Metal3          659478        160526           24.34%             0 /  0 /  0
   Metal4          610297         46544            7.63%             0 /  0 /  0
   Metal5          785898         21697            2.76%             0 /  0 /  0
   Total          3867887        382628            9.89%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3386138 um

Turned R90, 143 of each SRAM's signal pins lie off the routing grid
(DRT-0418): their Metal2 pins now face east, and the tracks of the layer
above do not meet every one.

=====  ==============================================  ========================
Run    Change                                          Result
=====  ==============================================  ========================
25     constraints from synthesis, frame counter       placed WNS +0.155 ns;
       enable, SRAMs upright against the west edge     tree: gated branches to
                                                       5.66 ns
26     a tree builder's branch for the gates           branches balanced to
                                                       4.213 ns; CTS WNS -0.031
                                                       ns, hold met; GRT 0
=====  ==============================================  ========================

Run 26's route
==============

The global-route stage's repair inserted 530 repeaters for slew, some over
the partitions, and its bare legalization could not move them to the band
or the margin within its default reach of 100 rows:

.. code-block:: text

   Total Placement Failures:        388
   [ERROR DPL-0036] Detailed placement failed.

Its later calls now get the placement stage's reach. Detailed routing then
stopped on the first guide above Metal5:

.. code-block:: text

   [ERROR DRT-0155] Guide in net net17122 uses layer TopMetal1 (12) that is
   outside the allowed routing range [Metal2 (4), Metal5 (10)]

Run 27: diodes and layers
=========================

net17122 is a repeater stage of a signal net from the east region along
the north margin. Of the 93 nets whose guides used TopMetal1 or TopMetal2,
92 were signal nets, and most were partition-to-partition hops
(``px_data``, ``px_tag``): their antenna diodes, placed at the partition
pins, had found legal sites only in the north margin or the south band,
since the channels take no cell, and the router took each hop up its
channel and along the margin to its diode. The hops cross only their
40 um channel, so they now get no diode (936 hops; 551 diodes stay on nets
with a top cell), and the wire fell from 3.39 m to 3.01 m. Seventeen
signal nets still had guides above Metal5 while clock nets were given
TopMetal1 and TopMetal2, on which the router had put only one trunk net, so
clock nets now keep the signal layers as well.

Run 28: the first routed top
============================

Global routing: no overflow and no guide above Metal5. Detailed routing
took 23 minutes on 8 threads and ended clean, with the antenna repair's
5 diodes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4597.     (first iteration)
   [INFO DRT-0199]   Number of violations = 0.        (before antenna repair)
   [INFO GRT-0015] Inserted 5 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The flow's final report then stopped in check_power_grid:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (6216.200um, 1059.820um)
                      - (7881.600um, 1063.820um), layer: TopMetal2.
   [WARNING PSM-0039] Unconnected instance u_march0/VDD at location (1726.660um, 859.991um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The partitions' grid drew TopMetal2 straps of its own over each partition,
between its first and last TopMetal1 pin and 20 um off the core's straps,
which the core grid cut at every partition: each partition's straps were
an island, joined to its pins but not to the top's supply pins. The
partition grid now draws no strap, the core's TopMetal2 straps run the
die's whole width, and the partition grid joins them to its pins (1,800
vias a net on each partition, in a trial of the floorplan stage). The
floorplan check now holds each partition to a strap of each supply net
that runs across it with vias to its pins; on run 25's database it fails:

.. code-block:: text

   FAIL  TopMetal2 straps run across every partition, joined to its pins:
         {u_march0/VDD (0 straps across, 1755 vias)} {u_march0/VSS (0 straps
         across, 1840 vias)} ...

Run 29: the grid joined
=======================

Run 29 rebuilt the top from its floorplan with the core's straps across
the partitions. Placement and routing repeated run 28's figures (placed
worst setup +0.155 ns; global route without overflow, 3.01 m of wire;
detailed routing clean). The final report's grid check passed, and the
flow's GDS step then stopped because the top's GDS had no layout for the
``march`` cells (the routed partition's GDS is now among the top's GDS
inputs):

.. code-block:: text

   [INFO PSM-0040] All shapes on net VSS are connected.
   [ERROR] LEF Cell 'march' has no matching GDS/OAS cell. Cell will be empty.

A first sign-off run on this layout stopped its netlist checks (rtl,
structure, crossings, equiv, gatesim, power, ir) in Yosys:

.. code-block:: text

   ERROR: Cannot add cell `\clock_centre' because a signal with the same name
   was already created

The clock tree script gave each buffer its net's name (953 pairs), which a
Verilog netlist cannot hold; it now renames them. The same run found 18
tree nets over the fanout limit of 8 (the tree builder's root buffers drove
16 or 32 leaf buffers); the script now splits them. Its slack check passed
in both modes at all corners, and its DRC and LVS passed.

Run 30: sign-off
================

Run 30 rebuilt the top from its clock tree (989 buffers renamed, 18 nets
split). Global routing: no overflow, 3.02 m; detailed routing: 14,678
markers in the first pass, none after the antenna repair's one diode; the
grid check passed (0.07% drop in the flow's estimate). Its sign-off figures
are in runs/signoff.csv and the table below; the project's own checks on
it, each run from the repository's scripts on run 30's databases:

==============================  ===============================  ==========
Check                           Figure                           Result
==============================  ===============================  ==========
tap spread (extracted)          87 ps slow, 57 ps fast           pass
insertion delay                 4.699 ns slow, 2.165 ns fast     pass
skew, all flops of both levels  1.510 ns slow, 0.714 ns fast     miss
flat timing, 18 hops            met in both modes, both corners  pass
flat timing, whole design       setup -0.332 ns func slow (in    miss
                                u_march3's pixel hop); hold
                                -0.067 ns func and shift fast at
                                ``pose_ready``
hold-buffer share               6.29% top, 8.40% partition       pass
utilization, channels           channels 39.8 um; the gap        miss
                                between the SRAMs 40.3 um
routing layers                  no signal above Metal5; 15       miss
                                signal nets over a partition's
                                top 3 um, which its abstract
                                leaves unobstructed
four-state reset simulation     every control output known       pass
scan shift simulation           partition chain list out of      miss
                                date (see below)
==============================  ===============================  ==========

At the slow corner the top's registers arrive from 3.190 to 4.235 ns and
the partitions' from 4.057 to 4.699 ns: routed, the tree is faster than the
placement estimate that balanced it (4.0 to 4.9 ns for the top's
registers), so the top now runs 0.5 to 0.9 ns ahead of the partitions.
The scan shift simulation failed in the chain trace of the partition: its
results folder holds a chain list from a later partial run of its
placement stage (04:57, at another thread count), which differs from the
chains of its routed netlist (01:53) by one flop in each chain; the
simulation itself did not run.
