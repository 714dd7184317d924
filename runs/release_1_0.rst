.. ============================================================================
.. release_1_0.rst             Release 1.0, march run 11 and orkney run 35
.. ============================================================================

=========================================================
Release 1.0: march run 11 and orkney run 35
=========================================================

Release 1.0 is commit e555555. It was built and signed off by one
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of that
commit with an empty build folder, from 00:53 to 04:54 UTC (4 h 1 min of
wall time on the 15-core build machine). The run rebuilt both levels from
the RTL to GDS with their ECO stages, ran the sign-off of the partition
while the top was built, and then the top's sign-off beside the project's
own checks. The partition's build is march run 11 and the top's is orkney
run 35. ``make handoff`` then wrote the hand-off views from the same build
folder (27 files and a manifest, commit e555555 marked clean).

Change since runs 10 and 33
===========================

The ECO stage's antenna repair now puts diodes on every net within 10% of
the ratio limit and runs up to five rounds (commit e555555). Run 33 had
left ``u_view.product[9]`` at a ratio of 205.7 after three rounds. The top's
ECO log of run 35 counts the violating nets before each round:

.. code-block:: text

   [INFO ANT-0002] Found 134 net violations.
   [INFO ANT-0002] Found 13 net violations.
   [INFO ANT-0002] Found 2 net violations.
   [INFO ANT-0002] Found 1 net violations.
   [INFO ANT-0002] Found 0 net violations.
   eco eco       slow  setup   0.400 ns  hold   0.069 ns

The partition's ECO needed two rounds (39 nets, then 1). Everything else,
the RTL, constraints and flow included, is as in runs 10 and 33, and the
build repeated them at 8 threads: the sign-off figures below equal those of
runs 10 and 33 to the last digit that runs/signoff.csv keeps, and the
``record`` check passed at both levels.

Sign-off
========

Both runs used the release bars, under which an open item fails. The last
lines of each:

.. code-block:: text

   SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

The main figures are given in the next table. Slacks are the worst over
both modes, with extracted parasitics and 5% OCV.

===============================  ===================  ===================
Figure                           march run 11         orkney run 35
===============================  ===================  ===================
Setup slack, func slow           +0.076 ns            +0.476 ns
Hold slack, fast                 +0.042 ns            +0.040 ns
Hold slack, slow                 +0.239 ns            +0.074 ns
Cell area                        1,077,082 um2        811,815 um2
Placed cells                     61,918               38,298
Wire length                      2,661,572 um         2,554,111 um
Power, workload, typical         52.9 mW              224.4 mW
Static IR drop, worst rail       0.048% (limit 2%)    0.067% (limit 1%)
DRC, LVS, antennas               clean                clean
Lines and branches covered       99.83%, 99.66%       99.62%, 99.51%
Mutants caught, all and control  26 of 30, 16 of 20   26 of 30, 18 of 20
Workload steps per 1,000 cycles  3,972                3,972
===============================  ===================  ===================

The IR figures rest on ideal supplies at each level's own supply pins
(TopMetal1 for the partition, the 42 TopMetal2 pin shapes of each rail for
the top). The surviving mutants are those listed in bench_04_mutants.rst.

Project checks
==============

Every own check passed (build/signoff_logs/checks.log of the run):

.. code-block:: text

   PASS scan_shift: 4 chains, 3758 cycles at 40 ns
   PASS scan_shift: 20 chains, 3758 cycles at 40 ns
   PASS reset_xprop: every control output known from cycle 0 after release
   tap_spread_ns (slow)        0.007      0.100     pass
   insertion_ns (slow)         4.899      5.100     pass
   skew_ns (slow)              0.649      0.700     pass
   tap_spread_ns (fast)        0.004      0.100     pass
   insertion_ns (fast)         2.181      5.100     pass
   skew_ns (fast)              0.267      0.700     pass
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  hold-buffer share of march 9.10%, within the limit of 10%
   PASS  hold-buffer share of orkney 9.55%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them

Flat timing of the whole design read setup +0.191 ns (func slow) and hold
+0.005 ns (fast, both modes, on ``u_pixels.cycles_q[20]`` to
``u_pixels.march_cycles[20]``). The full tap report is in
tap_report_orkney.txt, and the worst paths of each mode and corner are in
worst_paths_march.txt and worst_paths_orkney.txt.

Open and not run
================

- The clock trunk lies on Metal3 at twice the width and spacing, not on
  TopMetal2 as the plan puts it. It stays in signoff/pending. A trial routed
  it on TopMetal2 by two global routes (orkney_34_trunk_layers.rst), but the
  method is not in the flow, and no release build carries it. The layers
  check above passes because no clock net runs over a partition below
  TopMetal2; it does not ask for the trunk's layer.
- Flat hold at the fast corner has 5 ps of margin, on a path inside the top.
- The flow's own repair after global routing still times the top with
  several corners in one session. It found 1,173 hold misses, down to
  -1.248 ns on the AXI4-Lite read data registers (``clk_lite``), which
  sign-off does not see, and stopped at -1.058 ns (RSZ-0064). The ECO stage,
  which loads the slow corner alone, repairs on extracted parasitics
  instead.
- The IR share of the top rests on ideal supplies at its TopMetal2 pins. A
  hand estimate of the straps fed only at their ends gives about 1.4%, over
  the top's share of 1.0%; no run checked it.
