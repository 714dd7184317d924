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

Run 32
======

Run 32 has the counter in two halves and the trunk's 18 nets at twice the
width and spacing. It balanced to the same target of 4.407 ns, with 33 of
6,239 registers on 6 nets given their own stages, and routed with no DRC
marker and no antenna violation. The tap report:

.. code-block:: text

   Corner slow
     u_march0 1.173  u_march1 1.178  u_march2 1.173  u_march3 1.185
     top                        6239          0      4.211      5.397
     partitions, from port     29280          0      4.280      4.662
     tap_spread_ns (slow)        0.012      0.100     pass
     insertion_ns (slow)         5.397      5.100     FAIL
     skew_ns (slow)              1.186      0.700     FAIL
   Corner fast
     tap_spread_ns (fast)        0.008      0.100     pass
     insertion_ns (fast)         2.381      5.100     pass
     skew_ns (fast)              0.471      0.700     pass

The rule took the tap spread from 149 to 12 ps. The slow skew and the
insertion delay miss through one group: the 32 registers of
``u_pixels.march_cycles``, behind the copy of a clock gate that the script
split to the east end of the strip, arrive at 5.39 ns, 0.83 ns later than
the balance estimated them (4.56 ns), and 0.5 ns after the next group.
Without them the top's registers span 4.21 to 4.89 ns and the partitions'
4.28 to 4.66 ns, 0.68 ns in all. The cause of that group's error has not
been read yet; the fix is either found there or made by an ECO that takes
stages out of its chain.

Flat timing of run 32: the counter now meets (worst setup +0.024 ns, inside
u_march0, at func slow); all 18 partition hops meet setup and hold in both
modes at both corners; one scan hop, ``u_fetch.row_start_q[2]`` to
``u_fetch.pitch_q[0]/SCD``, misses hold by 0.050 ns at the slow corner and
0.026 ns at the fast one, in both modes, a direct Q to SCD connection whose
capture register is clocked later than its launch. The other own checks
passed: scan shift through all 20 chains, four-state reset, hold-buffer
share 8.98%, channels and layers.

The whole sign-off run on run 32 (``signoff run signoff/orkney.toml
--record``, in runs/signoff.csv):

.. code-block:: text

   FAIL  slack        34 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.044917 ns (at least 0), u_pixels.cycles_q[0]$_DFFE_PN0P_/Q
         to _24353_/GATE; 1 of 13293 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.049411 ns (at least 0), u_fetch.row_start_q[2]$_DFFE_PN0P_/Q
         to u_fetch.pitch_q[0]$_DFFE_PN0P_/SCD; 1 of 13284 endpoints miss [open]
         fail hold/func/typ_1p20V_25C: -0.001148 ns [open]
         fail hold/shift/slow_1p08V_125C: -0.049625 ns [open]
         fail hold/shift/typ_1p20V_25C: -0.001105 ns [open]
   OPEN  levels       0 of 1 items passed
         fail march: build/signoff/march/report.json says OPEN
   figures: synth_cells=18660 cell_area_um2=8.0538e+05 power_mw=224.38 setup_slack_ns=-0.044917 hold_slack_ns=-0.049625
   SIGNOFF FAIL orkney (not signed off): 28 passed; failed: slack; open: levels

Every other check passed: crossings (the divider's release, run 30's
miss), electrical (run 30's two slew pins), DRC, LVS, equivalence, RTL
match, gatesim, coverage, mutants (26 of 30, 18 of 20 control), antennas,
grid, clocks and power. Static IR drop 0.041% (0.49 mV); sign-off clock
latency 4.37 ns and skew 1.17 ns by its clocks check. The setup miss on the
clock gate enable of the counter's upper half, whose enable is now the
lower half's carry, was not in the pending list when the run started, so
slack reads FAIL; it is listed now, and the slack check alone
(``--only parasitics,slack``) then reads OPEN. Flat timing had read that
path met. Both slack misses and the skew group are to be fixed by an ECO on
the routed database, not yet written.
