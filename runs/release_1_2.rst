.. ============================================================================
.. release_1_2.rst             Release 1.2, march run 23 and orkney run 53
.. ============================================================================

=========================================================
Release 1.2: march run 23 and orkney run 53
=========================================================

Release 1.2 is commit 6b9921c. It was built and signed off by one
``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--release`` in a fresh clone of
that commit with an empty build folder, from 22:42 UTC on 26 December to
04:25 UTC on 27 December (5 h 43 min of wall time on the 15-core build
machine). The run rebuilt both levels from the RTL to GDS with their ECO
stages, the top's last fix pass included, ran the partition's sign-off
while the top was built, and then the top's sign-off beside the project's
own checks. The partition's build is march run 23 and the top's is orkney
run 53. Two CI runs of ``make ci`` on 3 threads and bench runs at 2
threads ran beside it.

Change since runs 22 and 52
===========================

The RTL is that of runs 22 and 52 (the four repairs of
march_22_orkney_51.rst). Two changes to the flow were built here for the
first time from an empty folder:

- The top's last ECO pass (``eco-fix-orkney``, flow/orkney/eco_fix.tcl),
  which run 52 had as a stage added to a finished build.
- A copy of the SRAM's abstract in which each input's gate area counts the
  inner Metal2 wire that the abstract gives it (flow/sram_lef.py, integration
  notes section 3.5). In runs 22 and 52 the router had put ``net27920``, into
  bank 1's ``A_ADDR[1]``, at 195.8 against 200, while the strict deck read
  252.2, which is 195.8 plus the pin's own 55.2 and 0.5% of drawing
  difference. Read back into run 22's routed partition with the copy, the
  router's check named exactly the five SRAM nets that the strict deck had
  put over 200 (202.7 to 252.2) and no other.

In march run 23 the router's repair at global route inserted 69 diodes
and 28 jumpers in three rounds and ended with no violation. The strict
deck, run on the partition's GDS alone (20 min, 2 threads), found one gate
over 200, the input of the hold buffer ``hold32198`` at 200.2, and no SRAM
input over 200.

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
Figure                           march run 23         orkney run 53
===============================  ===================  ===================
Setup slack, func slow           +0.232 ns            +0.198 ns
Hold slack, fast                 +0.087 ns            +0.079 ns
Hold slack, slow                 +0.308 ns            +0.230 ns
Cell area                        1,081,812 um2        792,378 um2
Wire length                      2,608,969 um         2,268,247 um
Power, workload, typical         52.8 mW              224.7 mW
Static IR drop, worst rail       0.065% (limit 2%)    0.80% (limit 1%)
DRC, LVS, antennas               clean                clean
Lines and branches covered       99.83%, 99.67%       99.63%, 99.53%
Mutants caught, all and control  28 of 30, 18 of 20   26 of 30, 19 of 20
Workload steps per 1,000 cycles  3,972                3,972
===============================  ===================  ===================

Slacks by mode and corner are in worst_paths_march.txt and
worst_paths_orkney.txt. Cell area and wire length are the sign-off's
figures. The ``record`` check passed at both levels against
runs/signoff.csv as renewed from runs 22 and 52, so that file was not
written again. The partition's worst setup path is the loop's E4 to E5
step (``u_sample.e4_slot`` to ``u_loop.e5_end``) and its worst hold path
an SRAM data input at the fast corner. The top's worst setup path is the
pose port's clock-gate enable (``pose_valid`` to ``_24905_/GATE``), and its
worst hold path lies in the pixel output's record queue. The top's IR
figure rests on ideal supplies at both ends of every TopMetal2 strap and on
each partition drawn as its abstract with its own run's power, so it is an
estimate. The partition's rests on ideal supplies at its TopMetal1 pins.

The top's ECO stages read as follows. The slow pass repaired 60 hold
misses after routing and ran antenna rounds until none was left (67, 8, 3
and 2 nets, six gates swapped for larger ones); the fast hold-only pass repaired
to +0.100 ns and read +0.062 ns after its route; its guard read the pose
gate at +0.332 ns before and +0.320 ns after it. The last fix pass found
no clock-gate copy without a clock this time, repaired three fanout
misses and needed two antenna rounds after its route (22 and 1 nets):

.. code-block:: text

   eco repaired  slow  setup   0.339 ns  hold   0.040 ns
   eco eco       fast  setup   2.405 ns  hold   0.062 ns
   [INFO FLW-0974] eco_fix.tcl: 0 clock buffers on moved loads
   eco eco       slow  setup   0.328 ns  hold   0.201 ns

Project checks
==============

Every own check passed (build/signoff_logs/checks.log of the run):

.. code-block:: text

   PASS scan_shift: 4 chains, 3770 cycles at 40 ns
   PASS scan_shift: 20 chains, 3770 cycles at 40 ns
   PASS reset_xprop: every control output known from cycle 0 after release
   STATUS RESETS PASS
   tap_spread_ns (slow)        0.006      0.100     pass
   insertion_ns (slow)         4.682      5.100     pass
   skew_ns (slow)              0.693      0.700     pass
   tap_spread_ns (fast)        0.003      0.100     pass
   insertion_ns (fast)         2.113      5.100     pass
   skew_ns (fast)              0.277      0.700     pass
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  hold-buffer share of march 8.74%, within the limit of 10%
   PASS  hold-buffer share of orkney 7.06%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals
   PASS antenna_check: 12 markers on .../6_final.gds, every one between 200 and 220, listed above

Flat timing of the whole design read setup +0.201 ns (func slow, the pose
gate) and hold +0.043 ns at the fast corner, in the pixel output's record
queue. The clock trunk's 18 nets have 95.6% of their 7,965 um on TopMetal1
or TopMetal2, and no signal net runs above Metal5 or over a partition. The
strict antenna check's 12 markers all lie on one partition net, the input
of ``hold32198`` on ``net8547`` at 200.2, in each of the four placements;
no SRAM input and no top net reads over 200 (runs 22 and 52: 8 nets over
200, ``net27920`` at 252.2). The full tap report is in
tap_report_orkney.txt.

Layout
======

orkney_routed.png is the finished GDS of run 53, drawn by
scripts/picture.py (``make picture``) at 1,200 pixels wide.

Hand-off
========

``make handoff NUM_CORES=6 HANDOFF_RUN_MARCH=march_23
HANDOFF_RUN_ORKNEY=orkney_53`` wrote the 27 views and the manifest from the
same build folder in 11 minutes, with commit 6b9921c marked clean. The LEFs
carry antenna areas on every signal and clock pin (``march.lef`` 165 gate
areas, ``orkney.lef`` 313). A first run of it, after ``make picture`` had
written the picture into that clone's tracked runs/ folder, marked the
commit dirty; the picture was restored from the commit and the views
written again.

Open and not run
================

- Clock skew over all flops of both levels reads 0.693 ns at the slow
  corner against 0.700 ns (0.547 ns in run 52). The top's own registers
  span 3.989 to 4.682 ns of arrival; the tree stage was not changed, so the
  spread comes from this build's placement and repair.
- Fast hold is thin: +0.087 ns in the partition, +0.079 ns at the top by
  sign-off and +0.043 ns in flat timing.
- The release's own sign-off draws left survivors 15, 28, 92 and 104 in
  the partition and 12, 24, 26, 29 and 98 at the top. The bench run
  ``reset_bypass`` and the bench case ``corner_peak``, added after the
  release commit, catch 26 and 28 (``make bench`` in a CI run of commit
  46a8c6f: 29 of 30 and 27 of 30). The release's own sign-off was not run
  again with them.
- Gate cloning is still on in the top's tree stage; the last fix pass
  mends a clockless copy after the fact (none was made this time).
- DRC ran the kit's main deck; its extra rules and density were not run,
  as the sign-off notes for a design of over 10,000 cells.
- The block has not been placed in a chip, and the chip's tree has not
  been timed against it.
