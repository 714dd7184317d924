.. ============================================================================
.. orkney_49_top_diodes.rst    Release 1.2 build, march run 21, orkney run 49
.. ============================================================================

=====================================================================
Release 1.2 build: march run 21 and orkney run 49, not signed off
=====================================================================

One ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` was started in a
fresh clone of commit e8033f4 with an empty build folder at 01:08 UTC on
26 December. It built the partition to GDS by 02:30 (march run 21), which
signed off. The top stopped twice on checks of the flow's own, each was
fixed, and the same command was started again in the same clone and build
folder at 4a6901f and at 2548274. Each time only the stages whose inputs
had changed by content ran again: the top from its floorplan at 4a6901f,
and the top's fast hold pass and finish at 2548274. The partition's flow
files are equal at all three commits. The top's build at 2548274 (orkney
run 49) finished at 05:17 and failed sign-off on slew at the slow
corner, from too many top diodes on a few nets. The release is not made,
and Release 1.1 stays the signed-off release.

Partition
=========

March run 21 gave SIGNOFF PASS with the release bars:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its ECO removed 153 rebuffer cells before its repair and the 38-cell chain
that the repair built again, as on the copy of march run 20's layout
(march_20_fixed_diodes.rst), and read the same figures after its route:

.. code-block:: text

   eco chain 38: rebuffer34910 .. rebuffer33852
   eco rebuffer chains repair: 38 cells
   eco eco       slow  setup   0.251 ns  hold   0.108 ns
   eco eco       fast  setup   2.301 ns  hold   0.029 ns

The next table gives its sign-off figures against march run 15
(Release 1.1) and march run 20.

===============================  ==============  ==============  ==============
Figure                           march run 15    march run 20    march run 21
===============================  ==============  ==============  ==============
Setup slack, func slow           +0.076 ns       -0.892 ns       +0.199 ns
Hold slack, fast                 +0.042 ns       +0.024 ns       +0.034 ns
Hold slack, slow                 +0.239 ns                       +0.219 ns
Cell area                        1,077,100 um2   1,078,322 um2   1,077,993 um2
Wire length                      2,661,600 um                    2,652,363 um
Power, workload, typical         52.9 mW         52.9 mW         52.9 mW
Static IR drop, worst rail       0.05%           0.05%           0.05%
Mutants caught, all and control  29/30, 18/20    29/30, 18/20    29/30, 18/20
Lines and branches covered       99.83, 99.66%                   99.83, 99.66%
===============================  ==============  ==============  ==============

The worst setup path is ``chain_last`` into a clock gate, and the worst
hold path the refill chain's post data into bank 0's SRAM data input.

Two stops on the way
====================

The first start stopped at the top's global routing, on the check of the
top's new diodes:

.. code-block:: text

   input diodes 5_1_grt: 232 top gates on partition nets, farthest diode 54.72 um (px_data\[39\] at fanout20985)
   [ERROR FLW-0951] input_diodes.tcl: 1 top gates without a diode within 40.0 um at 5_1_grt: px_data\[39\] at fanout20985 (54.7 um)

The legaliser had found no site nearer than 54.7 um in rows that repair
had filled, after three rounds. The markers that the strict deck found on
orkney run 48 were gates with no diode of their net at all, and gates
whose nearest diode stood 15 to 34 um away passed it. Commit 4a6901f
keeps the stage's failure for a gate without a diode and reports a far
one, which the ECO tops up again and the strict antenna check judges.

The second start stopped after the top's fast hold pass, on the guard of
its slow-corner setup:

.. code-block:: text

   eco slow setup before 5_4_eco              0.639 ns  margin 0.020 ns  u_pixels.step_count[16]$_DFFE_PN0P_/RESET_B
   eco slow setup after  5_5_eco_hold        -0.009 ns  margin 0.020 ns  u_pixels.step_count[16]$_DFFE_PN0P_/RESET_B
   Error: eco_setup.tcl, 41 eco setup: slow-corner setup -0.009 ns on u_pixels.step_count[16]$_DFFE_PN0P_/RESET_B after the hold-only pass, under the margin of 0.020 ns

This is the guard's first failure in a build. Sessions of
the slow and the fast corner on both databases gave the cause. The worst
path was the pose port's clock-gate enable (``pose_valid`` to the gate
``_24402_`` of ``u_view``'s capture registers), not the recovery path
that the guard named: the guard took the first path group's path instead
of the worst of all groups. The pass had put ``hold22998``
(``sg13g2_dlygate4sd3_1``, 0.599 ns at the slow corner) on the port net
ahead of the input buffer, for the hold of another load of the port, so
it delayed the gate's enable as well, whose own fast hold was +0.915 ns.

.. code-block:: text

   4.300    8.889 ^ input external delay
   0.006    8.895 ^ pose_valid (in)
   0.599    9.494 ^ hold22998/X (sg13g2_dlygate4sd3_1)
   0.138    9.632 ^ input15037/X (sg13g2_buf_1)
   ...
  -0.009   slack (VIOLATED)

Commit 2548274 keeps the top's input port nets from the fast pass's hold
repair (flow/orkney/eco_hold.tcl, which marks them dont_touch around
``repair_timing -hold`` and then runs the shared ECO script), so that a
delay cell can only go behind the input buffer, on the failing loads. The
guard now names the worst endpoint of all groups. Only the top's hold
pass and the stages after it ran again.

Top
===

Orkney run 49 is the top of the third start. Its sign-off with the
release bars failed on two checks:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 217 s
           fail slew/func/slow_1p08V_125C: 107 pins over; worst antenna_top_564/A 1.291 ns (at most 1), antenna_top_494/A 1.291 ns (at most 1)
           fail slew/shift/slow_1p08V_125C: 107 pins over; worst antenna_top_564/A 1.291 ns (at most 1), antenna_top_494/A 1.291 ns (at most 1)
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 3208, recorded as 3214 (within 0.02)
           fail setup_slack_ns: 0.06045, recorded as 0.80633 (within 0.17)
   SIGNOFF FAIL orkney (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults

Every other check passed, levels, clocks, antenna, DRC and LVS included.
The next table gives the figures against orkney runs 44 (Release 1.1) and
48.

===============================  ==============  ==============  ==============
Figure                           orkney run 44   orkney run 48   orkney run 49
===============================  ==============  ==============  ==============
Setup slack, func slow           +0.152 ns       +0.143 ns       +0.060 ns
Hold slack, fast                 +0.081 ns       +0.099 ns       +0.047 ns
Hold slack, slow                 +0.293 ns                       +0.220 ns
Cell area                        789,790 um2     792,815 um2     791,579 um2
Wire length                      2,224,700 um                    2,259,866 um
Power, workload, typical         224.5 mW        224.3 mW        224.2 mW
Static IR drop, worst rail       0.82%           0.82%           0.82%
Mutants caught, all and control  26/30, 18/20    26/30, 19/20    26/30, 19/20
Lines and branches covered       99.62, 99.51%                   99.62, 99.51%
===============================  ==============  ==============  ==============

The slew miss comes from the top's new diodes. Every legalisation gave a
further diode to each gate whose nearest one stood over 15 um away, and
the ECO legalises once for its repair and again for each gate that its
antenna loop swaps. Where no nearer site was free, each round added
another far diode, so the final layout held 657 top diodes on 163 nets,
25 of them on ``px_data[50]`` and 32 on ``px_data[39]``, spread over about
150 um around the pixel receiver. The partition's output drives the long
net to the receiver, and with that load its slew reached 1.291 ns at the
slow corner. Commit cd7cdb7 gives a gate a diode only when none of its
net stands within 40 um, and at most three in one session. On orkney run
48's final layout, with every other cell locked as in the ECO, it added
20 diodes in one round, the farthest 24.5 um from its gate.

The record miss follows from the changes. The fast pass's hold cells
took the pose port's clock-gate enable to +0.060 ns, and 6 fewer
endpoints lie under exceptions. runs/signoff.csv is not renewed from a
run that failed.

ECO stages
==========

The top's slow ECO read 20 hold misses after its route and repaired them
to +0.041 ns with setup at +0.648 ns. Its antenna loop inserted 122, 2,
1 and 1 diodes by round and swapped two gates (``fanout16598/A``,
``sg13g2_buf_2`` to ``buf_8``, and ``fanout17464/A``, ``buf_1`` to
``buf_4``). The fast hold pass of the third start repaired the 188 fast
hold misses to +0.022 ns with one hold cell (RSZ-0064 for the margin of
0.10 ns) and read +0.011 ns after its route. Its slow-corner guard read:

.. code-block:: text

   eco slow setup before 5_4_eco              0.639 ns  margin 0.020 ns  _24402_/GATE
   eco slow setup after  5_5_eco_hold         0.024 ns  margin 0.020 ns  _24402_/GATE

so the pass still cost the pose gate's path 0.615 ns at the slow corner
with the port nets kept from it, which was not read further.

Project checks
==============

Every own check passed (build/signoff_logs/checks.log):

.. code-block:: text

   PASS scan_shift: 4 chains, 3758 cycles at 40 ns
   PASS scan_shift: 20 chains, 3758 cycles at 40 ns
   PASS reset_xprop: every control output known from cycle 0 after release
     tap_spread_ns (slow)        0.010      0.100     pass
     insertion_ns (slow)         4.836      5.100     pass
     skew_ns (slow)              0.665      0.700     pass
     tap_spread_ns (fast)        0.005      0.100     pass
     insertion_ns (fast)         2.178      5.100     pass
     skew_ns (fast)              0.286      0.700     pass
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  hold-buffer share of march 9.11%, within the limit of 10%
   PASS  hold-buffer share of orkney 7.20%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals
   PASS antenna_check: 48 markers on .../6_final.gds, every one between 200 and 220, listed above

Flat timing read setup +0.080 ns (func slow, the pose gate) and hold
+0.011 ns (fast, ``u_fetch.request_address_q[4]`` to
``u_fetch.araddr_q[4]``). The strict antenna deck ran in 32 min 44 s and
found no marker over 220 and no net driven by a partition output. The
four nets over 200 are listed in the next table.

=====================================================  ============  ===========================
Net                                                    Worst ratio   Gate
=====================================================  ============  ===========================
``net25118`` inside each partition                     206.3         SRAM ``B_DIN<0>``
``clock_top_west_rise_1`` (top)                        204.8         staging SRAM ``A_CLK``
``u_staging.capture_q[2]`` (top)                       201.8         hold cell ``hold22167``
``net27724`` inside each partition                     201.1         SRAM ``A_ADDR<4>``
=====================================================  ============  ===========================

The guard of the partition's ECO
================================

The ECO's stage fails when a corner's setup is negative after its route.
It was run once on a bad input: march run 20's routed layout, timed with
a clock of 7.51 ns instead of 8.51 ns and with setup repair turned off by
a margin of -5 ns (a session of its own, at 4 threads). The stage
stopped as intended:

.. code-block:: text

   eco eco       slow  setup  -0.954 ns  hold   0.157 ns
   eco eco       endpoints failing setup 2205, hold 0
   Error: eco.tcl, 463 eco: setup slack -0.954 ns in scene slow after the route

An earlier attempt with the true clock and setup repair off did not fail,
because the route alone lifted setup from -0.007 ns to +0.046 ns.

Trial of the new diode rule
===========================

Orkney run 50 is a trial of commit cd7cdb7: the top built again from run
49's synthesis by the same flow calls as the Makefile's top stages, at 8
threads, from 05:29 to 07:17 UTC, with march run 21 as its partition. It
is not a ``make signoff`` build. Its diodes stood within 38.4 um of every
gate at the tree stage, global routing and the ECO, and its final layout
holds 357 top diodes on 130 nets, at most 4 on one net, against 657 on
163 nets in run 49. Its fast pass took the slow setup from +0.671 ns to
+0.089 ns in the guard's session. The top's sign-off, run on it without
the release bars, passed every check but the record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 159 s
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 3216, recorded as 3214 (within 0.02)
           fail setup_slack_ns: 0.13233, recorded as 0.80633 (within 0.17)
   SIGNOFF FAIL orkney (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Setup is +0.132 ns (func slow, the pose gate), hold +0.034 ns (fast) and
+0.177 ns (slow), the worst clock-pin slew 0.749 ns, cell area
790,480 um2, power 224.2 mW and IR drop 0.82%, with 26 of 30 and 19 of
20 mutants caught. The strict antenna check of its GDS passed in 38.8 min on 4 threads:
48 markers, all between 200 and 220, on the four nets of run 49 (the
staging SRAM's clock now at 208.2).

Open and not run
================

- The top is not signed off. The slew at the diodes is cured in cd7cdb7,
  which orkney run 50 shows in a trial, not in a ``make signoff`` build.
  The record stands in signoff/pending.
- The fast pass costs the pose gate's path about 0.6 ns of slow setup,
  with or without the port nets kept from it. Its last figure is
  +0.024 ns in the guard's session and +0.060 ns at sign-off.
- Fast hold is thin at both levels: +0.034 ns in the partition and
  +0.047 ns at the top by sign-off, +0.011 ns by flat timing.
- ``make handoff``, the worst paths, the tap report excerpt and the
  picture were not made from this build.
- The top's IR and power rest on the partition's abstract and are
  estimates.
