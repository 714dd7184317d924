.. ============================================================================
.. orkney_41_hold_passes.rst   orkney run 41, hold repaired corner by corner
.. ============================================================================

=====================================================================
orkney run 41: slow-corner repair in the flow, a fast-corner ECO pass
=====================================================================

Run 41 is a trial of the top's hold repair in commits 3b7797a and 9ef5931,
on the partition views of march run 12 (orkney_39_release_trial.rst). It
was built outside ``make`` in a scratch clone with ORFS called stage by
stage: floorplan and placement at commit c8837a8 on 5 threads, the tree
stage with ``CORNERS=slow`` on 4 threads, global and detailed routing with
``CORNERS=slow``, the slow ECO and the fast hold-only ECO pass on 7 threads,
then finish. The first try of the fast pass stopped at its first repair:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 151 EST-0104

since without the clock trim nothing made the estimate again after the
fillers were removed; commit 9ef5931 does that, and the pass then ran
through. It was followed by ``signoff run signoff/orkney.toml -j 5``
without the release bars, the hold-buffer share, the layers check, the
tap report and flat timing, all on this build.

Hold repair, stage by stage
===========================

=============================  =================================  ==========================
Stage                          Run 39 (two corners, slow ECO)     Run 41
=============================  =================================  ==========================
Tree stage                     2,841 hold misses at -2.916 ns     488 misses, 561 buffers
                               (``u_registers.w_data_q[0]``)      (slow alone)
Global routing                 1,337 misses, 1 buffer, stopped    327 misses, 302 buffers
                               at -0.982 ns (RSZ-0064)            (slow alone)
ECO, slow                      repaired to +0.111 ns              +0.043 ns, setup +0.725 ns
ECO, fast hold pass            none                               213 endpoints failing at
                                                                  -0.068 ns, 72 buffers,
                                                                  -0.000 ns after the route
Hold buffers, 6_final          5,056 (10.10% of cell area)        1,441 (3.10%)
=============================  =================================  ==========================

The clock trim of the slow ECO found no branch late (earliest top register
4.270 ns, target 4.920 ns) and removed no stage, against eight in run 39.

The first ECO's antenna rounds found 75, 6, 2 and then 1 net in each of
the other seven rounds: every round put a diode on ``net17673`` and its
Metal2 ratio at ``fanout17681/A`` stayed at 309.9 against 200. The fast
pass routes every net again, and its rounds found 37, 4 and 0 nets, so the
final layout is clean. A net that a diode does not cure is not handled by
the loop; this run only shows that a later route can clear it.

Sign-off, without the release bars
==================================

Every check that had finished at the time of writing passed, drc
included (TM2.bR fixed by commit c8837a8). The slacks over both modes,
read from the timing reports:

=========================  ==========  ==========  ==========
Mode and corner            slow        typical     fast
=========================  ==========  ==========  ==========
func setup                 +0.794 ns   +2.021 ns   +2.675 ns
func hold                  +0.131 ns   +0.078 ns   +0.033 ns
shift setup                +2.596 ns   +5.353 ns   +6.933 ns
shift hold                 +0.131 ns   +0.078 ns   +0.033 ns
=========================  ==========  ==========  ==========

Project checks
==============

.. code-block:: text

   PASS  hold-buffer share of orkney 3.10%, within the limit of 10%
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals
   worst hold, whole design                -0.043  pose_data[50] -> u_view.pose_hold_q[50]$_DFFE_PN0P_/D  FAIL
   FAIL  flat timing func fast, items below slack 0: 1
   PASS  flat timing func slow: every hop and path at slack >= 0
   FAIL  flat timing shift fast, items below slack 0: 1
   PASS  flat timing shift slow: every hop and path at slack >= 0

The trunk has 95.9% of its 8,167 um on the top metals. Flat timing at the
slow corner reads setup +0.191 ns and hold +0.011 ns
(``m_axi_rvalid`` to ``u_fetch.low_pending_q``). At the fast corner the
worst hold is an input path: flat timing takes the AXI4 and pose budgets
from the mean clock arrival of every register of both levels, and reads
it 43 ps below the ECO's session of the top alone, where the pass had left
-0.000 ns after its route. The Makefile therefore gives the fast pass a
margin of 0.10 ns instead of 0.04 ns, which trial run 42 below built.

Tap report, extracted parasitics:

.. code-block:: text

   tap_spread_ns (slow)        0.010      0.100     pass
   insertion_ns (slow)         4.839      5.100     pass
   skew_ns (slow)              0.565      0.700     pass
   tap_spread_ns (fast)        0.005      0.100     pass
   insertion_ns (fast)         2.174      5.100     pass
   skew_ns (fast)              0.255      0.700     pass

Skew keeps 135 ps and insertion 261 ps at the slow corner, against 0 ps and
122 ps in run 39.

Not run
=======

Run 41 is not a release build: it did not come from ``make signoff`` at one
commit, its floorplan and placement came from commit c8837a8, and the fast
pass's margin of 0.10 ns is not in it. Its figures differ from the record
(setup +0.794 ns against +0.311 ns), so a release build of this flow must
record its figures again.

orkney run 42: the fast pass at 0.10 ns
=======================================

Run 42 repeats the fast hold-only pass of run 41 on run 41's slow ECO
result (5_4_eco.odb) with ``ECO_HOLD_MARGIN=0.10``, on 4 threads, then
finish. The pass read 213 endpoints failing at -0.068 ns as before,
repaired to +0.100 ns, and after its route read +0.062 ns at the fast
corner; its antenna rounds found 42, 3 and 0 nets. On the finished
layout:

.. code-block:: text

   PASS  hold-buffer share of orkney 6.98%, within the limit of 10%
   worst hold, whole design                 0.003  pose_data[68] -> u_view.pose_hold_q[68]$_DFFE_PN0P_/D
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   figures: period_ns=8.51 setup_slack_ns=0.1522 hold_slack_ns=0.080588

The last line is ``signoff run --only slack`` on this build. The top holds
3,378 hold buffers, against 1,441 after the 0.04 ns pass, and its
sign-off setup slack fell from +0.794 ns to +0.152 ns: the fast pass sees
only the fast corner, so it cannot protect setup at the slow corner. Flat
hold at the fast corner passes by 3 ps, on an input path, and at the slow
corner by 100 ps.

The tap report (``make clock-report``) on run 42 afterwards:

.. code-block:: text

   tap_spread_ns (slow)        0.010      0.100     pass
   insertion_ns (slow)         4.859      5.100     pass
   skew_ns (slow)              0.589      0.700     pass
   tap_spread_ns (fast)        0.005      0.100     pass
   insertion_ns (fast)         2.175      5.100     pass
   skew_ns (fast)              0.262      0.700     pass

The hold pass moved the top's last register from 4.839 to 4.859 ns, so
skew keeps 111 ps and insertion 241 ps.

The top's record figures were then renewed from run 42 with
``signoff run --only slack,power,size --record`` and
``--only routing,exceptions --record``: setup +0.1522 ns, hold
+0.0806 ns, wire length 2.2247e6 um, 3,244 excepted endpoints. The power
from that run (12.9 mW) leaves out the partitions (see below), so
runs/signoff.csv keeps 224.474 mW from run 39.

A whole ``signoff run signoff/orkney.toml`` on run 42 followed, beside
the partition's release build, without the partition's own sign-off report
in that folder:

.. code-block:: text

   ERROR drc          2 of 3 items passed, 5075 s
           error run: klayout exited with -9: ... Memory Usage (7848348K) : Starting cont/contbar general derivations
   ERROR lvs          11 of 12 items passed, 3976 s
           error inside/march: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 0 s
   FAIL  record       14 of 16 items passed, 0 s
           fail cell_area_um2: 7.8979e+05, recorded as 8.1181e+05 (within 1.62e+04)
           fail power_mw: 12.911, recorded as 224.47 (within 4.49)
   SIGNOFF FAIL orkney (not signed off): 27 passed; failed: drc, lvs, levels, record; not applicable: frozen, rebuilt, faults

The other 27 checks passed, among them routing, antenna, electrical,
slack, gatesim and ir. The DRC deck was killed for memory, since three
sign-off runs and a build shared the machine. LVS and levels want the
partition's own sign-off of the same GDS, which that folder lacked, and
the power figure counts the partitions only from that report (four times
52.9 mW), so it is not the workload's power. The cell area fell 2.7% with
the smaller hold repair, so runs/signoff.csv takes run 42's cell area
(789,794 um2) and timed endpoints (30,095) and keeps the power of run 39.
DRC and LVS of run 42 stay unchecked, and the scan, reset, utilization
and layer checks were not run on it.
