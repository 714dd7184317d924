.. ============================================================================
.. release_1_1.rst             Release 1.1, march run 15 and orkney run 44
.. ============================================================================

=========================================================
Release 1.1: march run 15 and orkney run 44
=========================================================

Release 1.1 is commit a45b06e. It was built and signed off by one
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` in a fresh clone of that
commit with an empty build folder, from 02:02 to 06:37 UTC on 25 December
(4 h 34 min of wall time on the 15-core build machine). The run rebuilt both
levels from the RTL to GDS with their ECO stages, ran the partition's
sign-off while the top was built, and then the top's sign-off beside the
project's own checks. The partition's build is march run 15 and the top's
is orkney run 44. ``make handoff NUM_CORES=6 HANDOFF_RUN_MARCH=march_15
HANDOFF_RUN_ORKNEY=orkney_44`` then wrote the hand-off views from the same
build folder in 9 minutes (27 files and a manifest, commit a45b06e marked
clean). A CI run of ``make ci`` on 3 threads ran beside the
partition's build in its first 14 minutes.

An earlier build of the same flow (march run 14 and orkney run 43, started
at commit 16f5369 and moved to a45b06e by its run records only) stopped
during the top's sign-off when its machine was shut down, and its build
folder was lost. Its partition sign-off had passed with the figures of
march run 13, and its top had reached the finished layout with the fast
pass's figures of run 42 (repaired to +0.100 ns, +0.062 ns after the
pass's route).

Change since runs 13 and 40
===========================

The top's hold repair in the tree stage and after global routing sees the
slow corner alone, and a hold-only ECO pass at the fast corner, with a
margin of 0.10 ns, follows the slow ECO (orkney_41_hold_passes.rst, trial
runs 41 and 42). Only the Makefile and flow/eco.tcl changed since commit
5d17d3a, and the pending list lost its last row; the RTL, the partition's
flow and the constraints are as in runs 13 and 40.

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
Figure                           march run 15         orkney run 44
===============================  ===================  ===================
Setup slack, func slow           +0.076 ns            +0.152 ns
Hold slack, fast                 +0.042 ns            +0.081 ns
Hold slack, slow                 +0.239 ns            +0.293 ns
Cell area                        1,077,100 um2        789,790 um2
Wire length                      2,661,600 um         2,224,700 um
Power, workload, typical         52.9 mW              224.5 mW
Static IR drop, worst rail       0.05% (limit 2%)     0.82% (limit 1%)
DRC, LVS, antennas               clean                clean
Lines and branches covered       99.83%, 99.66%       99.62%, 99.51%
Mutants caught, all and control  29 of 30, 18 of 20   26 of 30, 18 of 20
Workload steps per 1,000 cycles  3,972                3,972
===============================  ===================  ===================

Cell area and wire length are the sign-off's figures, which it rounds to
five digits. The partition's figures equal those of march runs 11 to 13,
and the top's equal those of trial run 42 (orkney_41_hold_passes.rst),
which runs/signoff.csv records; the top's power, which run 42 could not
measure, is 224.53 mW against the 224.47 mW recorded from run 39. The
``record`` check passed at both levels. The top's worst setup path is
the pose port's clock-gate enable (``pose_valid`` to the gate of
``u_view``'s capture registers), and its worst hold path lies in the
pixel output's record queue. The top's IR figure rests on ideal supplies
1 um inside both ends of every TopMetal2 strap (signoff/orkney_power.toml,
which ``make power-sources`` wrote again unchanged from this build), and
on each partition drawn as its abstract with its own run's power, so it
is an estimate. The partition's rests on ideal supplies at its TopMetal1
pins.

The stage logs of the top repeat those of run 42. The slow ECO read 22
hold misses after routing and repaired them to +0.043 ns with setup at
+0.725 ns; the fast hold-only pass repaired to +0.100 ns and read
+0.062 ns at the fast corner after its route:

.. code-block:: text

   eco repaired  slow  setup   0.725 ns  hold   0.043 ns
   eco repaired  fast  setup   2.315 ns  hold   0.100 ns
   eco eco       fast  setup   2.325 ns  hold   0.062 ns

The clock trim found no branch late (earliest top register 4.270 ns,
target 4.920 ns) and removed no stage.

Project checks
==============

Every own check passed (build/signoff_logs/checks.log of the run):

.. code-block:: text

   PASS scan_shift: 4 chains, 3758 cycles at 40 ns
   PASS scan_shift: 20 chains, 3758 cycles at 40 ns
   PASS reset_xprop: every control output known from cycle 0 after release
   tap_spread_ns (slow)        0.010      0.100     pass
   insertion_ns (slow)         4.859      5.100     pass
   skew_ns (slow)              0.589      0.700     pass
   tap_spread_ns (fast)        0.005      0.100     pass
   insertion_ns (fast)         2.175      5.100     pass
   skew_ns (fast)              0.262      0.700     pass
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  hold-buffer share of march 9.10%, within the limit of 10%
   PASS  hold-buffer share of orkney 6.98%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals

Flat timing of the whole design read setup +0.191 ns (func slow) and hold
+0.003 ns at the fast corner in both modes, on the pose input
(``pose_data[68]`` to ``u_view.pose_hold_q[68]``), and +0.100 ns at the
slow corner. The least hop slacks are 3.018 ns for setup (func slow, pixel
chain from ``u_march1`` to ``u_march2``) and 0.320 ns for hold (fast,
pixel chain from ``u_march3`` into the top). The clock trunk's 18 nets
have 95.9% of their 8,167 um on TopMetal1 or TopMetal2, and no signal
net runs above Metal5 or over a partition. The full tap report is in
tap_report_orkney.txt, and the worst paths of each mode and corner are in
worst_paths_march.txt and worst_paths_orkney.txt.

Layout
======

orkney_routed.png is the finished GDS of run 44, drawn by
scripts/picture.py with the kit's layer properties at 1,200 pixels wide.

Open and not run
================

- Flat hold at the fast corner has 3 ps of margin, on the pose input.
  Flat timing takes the input budgets from the mean clock arrival of every
  register of both levels and reads this path about 40 ps below the ECO's
  session of the top alone, where the fast pass left it at +0.062 ns or
  more.
- The fast hold pass sees only the fast corner. It lowered the top's
  setup slack at the slow corner from +0.725 ns to +0.152 ns, which still
  meets, but nothing in the pass protects it.
- The slow ECO's antenna loop ran all its rounds on one net
  (``net17673``, whose Metal2 ratio at the input of ``fanout17681``, an
  ``sg13g2_buf_1``, stays at 309.9 against 200), since a diode does not
  raise the Metal2 limit. The fast pass's route cleared it, and the
  finished layout is clean, but the loop does not handle such a net.
- The partition's hold buffers are 9.10% of its cell area, against the
  limit of 10%.
- The top's mutants reach 86.7% against 85%, and its draw left these
  survivors, of which only the first is analysed in bench_04_mutants.rst:

  ======  =======  ==============================================================
  Number  Draw     Change
  ======  =======  ==============================================================
  12      all      ``u_refill.token_valid_q`` without its reset
  23      all      bit 1 of the pixel receiver's read-pointer increment stuck at 0
                   (``u_march0``)
  26      all      first stage of ``u_march2``'s reset release synchronizer stuck
                   at 1
  29      all      the loop's write-back parity condition stuck at 1 (``u_march0``)
  97      control  reset bypass of ``u_march0``'s retiming in test mode stuck off
  98      control  ``u_march2``'s launch write enable of slot 0 stuck at 0
  ======  =======  ==============================================================

  The partition's draw left three (15, 92 and 104), analysed in
  bench_05_mutants.rst. No test was added for them in this release.
- DRC ran the kit's main deck; its extra rules and density were not run,
  as the sign-off notes for a design of over 10,000 cells. The antenna
  check did not look at the partition's inputs from the top, for want
  of ``ANTENNAGATEAREA`` in the partition's LEF, so the top's wires that
  end at a partition input were not checked for antennas.
- The block has not been placed in a chip, and the chip's tree has not
  been timed against it.
