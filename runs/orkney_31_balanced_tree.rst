.. ============================================================================
.. orkney_31_balanced_tree.rst  orkney runs 31 and 32, calibrated clock balance
.. ============================================================================

=====================================================
orkney runs 31 and 32: calibrated and balanced tree
=====================================================

Both runs take the top from synthesis to GDS on 8 threads against the
views of march run 9, with the divider's synchronized release (RTL
4fae058). They answer run 30's clock skew miss, its reset crossing, its
SRAM gap and its layer miss.

Calibration
===========

Run 30's tree was balanced on placement parasitics with the platform's
clock wire values (2.49 ohm and 0.145 fF a micron) and routed faster than
estimated: the top's registers arrived at 3.19 to 4.24 ns at the slow
corner against the partitions' 4.06 to 4.70 ns, a skew of 1.510 ns. One
session on run 30's routed database timed every register group four ways
(grouped by the branch head above it; mean error of the groups' means
against the extracted parasitics, weighted by their registers):

==============================================  ==========  ================
Clock wire values                               Mean error  Groups' range
==============================================  ==========  ================
platform, 2.49 ohm and 0.145 fF a micron        +0.57 ns    +0.10 to +0.86
Metal4 layer values                             +0.17 ns    +0.09 to +0.32
Metal5 layer values                             -0.27 ns    -0.49 to -0.03
1.2 ohm and 0.12 fF a micron                    +0.09 ns    -0.07 to +0.27
==============================================  ==========  ================

The taps read 0.30 ns late with the platform's values and 0.02 ns late with
the last pair, which flow/orkney/clock_tree.tcl now sets for its balance.

Changes to the balance
======================

- A partition register counts as its tap's arrival plus the partition's
  register mean from its ``clk`` pin (3.084 ns, march run 9), written by the
  views' session; the view's clock tree paths, whose mean was used before,
  include the SRAMs' clock pins.
- A branch's group is the registers below its head, through clock gates. The
  register clock's gate carries 305 registers, most of them behind gates of
  their own, which arrived a gate and a tree after the gate's clock pin.
- The branches are balanced together in rounds (about ten minutes before,
  under one minute now), with the stage count of each round from the delay
  that the group's stages gave so far; one round left branches up to
  0.38 ns short on the earlier placement.
- Registers still over 0.15 ns ahead of the target get stages of their own.
- Trial on run 30's placement with these changes, estimated with the
  calibrated values: the top's registers from 3.93 to 4.40 ns, against
  3.66 to 4.56 ns before them.

Run 31
======

Run 31 balanced to a target of 4.407 ns (tap 1.32 ns plus 3.084 ns), with
36 of 6,239 registers on 6 nets given their own stages. It routed with no
DRC marker and no antenna violation. The tap report with extracted
parasitics:

.. code-block:: text

   Corner slow
     u_march0 1.210  u_march1 1.242  u_march2 1.359  u_march3 1.341
     top                        6239          0      4.129      4.883
     partitions, from port     29280          0      4.317      4.836
     tap_spread_ns (slow)        0.149      0.100     FAIL
     insertion_ns (slow)         4.883      5.100     pass
     skew_ns (slow)              0.754      0.700     FAIL
   Corner fast
     tap_spread_ns (fast)        0.091      0.100     pass
     skew_ns (fast)              0.325      0.700     pass

The skew fell from 1.510 to 0.754 ns at the slow corner and from 0.714 to
0.325 ns at the fast one. The partitions' registers now lie inside the
top's (4.317 to 4.836 ns within 4.129 to 4.883 ns), so the top's own spread
is the skew: its groups' means ranged from 4.27 to 4.88 ns routed, against
4.44 to 4.58 ns estimated; the latest were gates with 15 delay stages.

The tap spread rose from 87 to 149 ps. A session that walked each tap's
path back to the root found every east segment of the trunk 8 to 33 ps
slower than its west twin, on the same layer (Metal3) and within 4% of its
length; the difference is the neighbours' coupling. Run 32 routes the
trunk's nets at twice the width and spacing (create_ndr, assign_ndr).

Flat timing of run 31 found the 32-bit march cycle counter at -0.279 ns at
the slow corner, a ripple chain of 31 gates (``u_pixels.cycles_q[1]`` to
``cycles_q[31]``). It now counts in two halves (RTL dfda74e). The other own
checks of run 31 passed: scan shift through all 20 chains, four-state reset,
hold-buffer share 8.92%, channels (the staging SRAMs 36.5 um apart, the
partitions 39.8 um), and layers (no signal net over a partition, now that
the partition's abstract obstructs its whole outline).
