.. ============================================================================
.. orkney_40_signed_off.rst    march run 13 and orkney run 40, a release build
.. ============================================================================

====================================================================
march run 13 and orkney run 40: SIGNOFF PASS at both levels
====================================================================

Runs 13 and 40 are one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``
in a fresh clone with an empty build folder, started at commit c8837a8 at
15:11 UTC on 24 December and ended at 19:58 UTC (4 h 47 min). At 15:28,
while the partition was being placed, the clone was moved on to commit
5d17d3a, which differs from c8837a8 only in run records and in
runs/signoff.csv (the figures recorded again from orkney run 39). No stage
of the build reads those files; sign-off's record check reads
runs/signoff.csv. The build is therefore that of commit 5d17d3a.

Change since runs 12 and 39: the trunk is kept 5.0 um from every TopMetal2
strap wider than 2.5 um, and the top's TopMetal2 grid has an offset of
13 um (orkney_39_release_trial.rst, section TM2.bR).

Sign-off
========

.. code-block:: text

   SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

The partition's figures equal those of march runs 11 and 12. The top's
figures from its last line:

.. code-block:: text

   figures: bench_steps_per_kcycle=3972 synth_cells=18695 die_area_um2=1.4069e+07 core_area_um2=1.3836e+07 cell_area_um2=8.1656e+05 wire_length_um=2.3762e+06 power_mw=224.47 period_ns=8.51 setup_slack_ns=0.3106 hold_slack_ns=0.025437 timed_endpoints=30086 exceptions=8 excepted_endpoints=3226 max_delays_ns=10

The static IR drop with the supply at the strap ends is 0.818% on VDD and
0.789% on VSS (9.81 mV and 9.47 mV at ``u_march1``), within the top's
share of 1.0%. The top's ECO needed seven antenna rounds (92, 9, 2, 1, 2,
1 and 0 nets).

Project checks
==============

The ``checks`` target stopped after the tap report, which failed, so make
did not run the rest; they were run by hand on the same build afterwards,
with the commands of the Makefile.

.. code-block:: text

   PASS scan_shift march
   PASS scan_shift orkney
   PASS reset_xprop
   skew_ns (slow)              0.703      0.700     FAIL
   FAIL  hold-buffer share of orkney 10.10%, over the limit of 10%
   PASS  hold-buffer share of march 9.10%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals

Flat timing, run by hand in the order of the Makefile:

.. code-block:: text

   PASS  flat timing func slow: every hop and path at slack >= 0
   worst hold, whole design                -0.024  u_staging.capture_q[39]$_DFF_P_/Q -> u_staging.u_output.entries_q[1][39]$_DFFE_PP_/D  FAIL
   FAIL  flat timing func fast, items below slack 0: 1
   PASS  flat timing shift slow: every hop and path at slack >= 0
   FAIL  flat timing shift fast, items below slack 0: 1

Flat setup is +0.191 ns (func slow), and the worst flat hold at the slow
corner is +0.110 ns, on the same path that misses at the fast corner.

The tap report at the slow corner reads top registers from 4.281 to
4.978 ns and partition registers from 4.274 to 4.638 ns, so the skew over
all flops is 0.703 ns against 0.700 ns; run 39 read 0.700 ns on the same
tree. Insertion is 4.978 ns (limit 5.1 ns), tap spread 10 ps. At the fast
corner skew is 0.306 ns.

The three misses (skew, the top's hold-buffer share and flat hold at the
fast corner) all come from the top's hold repair and clock trim, which
orkney run 41 changes (orkney_41_hold_passes.rst): skew 0.565 ns, share
3.10%, with sign-off slacks of +0.794 ns and +0.033 ns. That flow has not
had a release build.

Layout
======

runs/orkney_40_routed.png is the finished GDS of run 40, drawn by
scripts/picture.py with the kit's layer properties at 2,400 pixels wide.

.. image:: orkney_40_routed.png
