.. ============================================================================
.. march_22_orkney_51.rst      RTL repairs, march run 22, orkney runs 51, 52
.. ============================================================================

==============================================================
RTL repairs: march run 22 and orkney runs 51 and 52
==============================================================

Four faults were found in the laid-out design against the requirements,
the specification and the interface document (design review, section 3,
items 19 to 22). Each was repaired in the RTL and the documents, with a
test that fails on the old RTL, and both levels were built again from an
empty build folder.

Repairs
=======

The next table gives each fault with its repair and the test that shows
it. Each test was run on the new RTL, where it passes, and on the RTL of
the commit before the repair, where it fails as quoted.

.. list-table:: Repairs and their tests
   :header-rows: 1
   :widths: 22 34 44

   * - Fault
     - Repair
     - Test, and its result on the old RTL
   * - A long step passes over terrain outside the dilated block map
     - The step past the block maximum takes exponent 7, 6 or 5 by the
       ray's direction, from a reach set at launch (29cfdc5)
     - Bench ``wall_reach``: "eye 0 column 12 group 0 is 7d7d7d7d7d7d7d7d,
       expected 7e7e7e7e7e7e7e7e". The model's self-check counts 276 and
       252 long steps over terrain at column steps 37 and 177.
   * - A status event at the edge that takes its clear is lost
     - The clear spares the events that landed at the edge that took the
       write (f89bec8)
     - Bench ``short_rays`` and ``axi_error``: "FRAME_DONE reads 0 after a
       clear at clk_lite edge 0 from the event, expected 1", and the same
       for AXI_ERROR
   * - The last pose is lost to ``rst_n`` alone
     - The frame's pose has no asynchronous reset and clears only while
       both resets are asserted (f89bec8)
     - Bench ``short_rays`` with ``+keep_going``: "STATUS after rst_n:
       register 0c reads 00000000, expected 00a10000", and 235,509 beats of
       the repeated frame differ
   * - ``rst_n`` is asserted at the pin into flops that the register domain
       reads
     - A copy of ``rst_n`` whose assertion passes a 2-stage synchronizer
       resets them (f89bec8)
     - ``make status-resets``: "clk_lite flops 28, sampled flop groups 10,
       pass 0, fail 10"

The long-step reach adds 25 flops to the partition. Its synthesized cell
area grew from 700,632 to 706,956 um2, so the floorplan script made the
partition 1,738.56 x 1,580.04 um (2,746,994 um2 against the limit of
2,750,000) and the top 8,394.56 x 1,683.20 um (14,129,723 um2 against
14,150,000), one row taller. The bench's throughput is unchanged at 3,972
steps per 1,000 cycles.

Top grid
========

The first CI run of the new RTL failed in the top's floorplan:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (835.2800, 1655.1400) - (7943.8800, 1670.9800) on TopMetal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The partition's north edge rose by one row, 3.78 um, while the TopMetal2
straps stayed at their fixed offset of 13 um from the core's south edge.
The offset is now taken from the core's height, so that the straps keep
their place against the north margin (16.78 um on this core), and the
channel repair's strap lies 5.38 um and 5.62 um from its neighbours,
above the 5.0 um of TM2.bR. The feed points of the IR check were written
again (``make power-sources``) and read back unchanged from the finished
layout.

Builds
======

The partition and the top were built with ``make`` in one build folder of
a fresh clone, from empty, at 8 threads, each stage at the commit current
when it started. Only stages whose inputs changed by content ran again.
The partition (march run 22) ran at commit 29cfdc5, from 15:08 to 17:11
UTC on 26 December, beside a CI trial and bench runs. Its flow files and
RTL are the same at every later commit. The top (orkney run 51) ran at
commit bbfec33 from 17:11 to 19:11.

A mistyped thread count then started the partition's synthesis again
(``NUM_CORES=10`` is part of each stage's command, so the stamp no longer
matched). It was stopped after synthesis, synthesis was run once more at 8
threads to restore the stamp, and the partition's floorplan stage ran again
because the stopped run had cleared its stamp. The netlist came out the
same size in bytes at both thread counts. The partition's release
sign-off was running at the time and read its synthesized netlist from
this folder, so some of its checks may have read the netlist written again.
Its placed, routed and finished databases and views, which the top reads,
date from run 22 and were not written again.

Partition
=========

March run 22 signed off with the release bars after its record had been
renewed (``signoff run signoff/march.toml --only timing,routing --record``
and ``--only placement,size,power --record``), since its excepted
endpoints (318 against 326) and wire length moved with the new logic:

.. code-block:: text

   SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its worst setup path is the loop's E4 to E5 step (``u_sample.e4_slot`` to
``u_loop.e5_end``), and its worst hold path an SRAM data input at the fast
corner (worst_paths_march.txt).

Top
===

The sign-off of orkney run 51 (a record run on its finished layout)
failed two checks that the flow's own stages had not shown:

.. code-block:: text

   electrical slew/func/slow_1p08V_125C 1 pins over; worst wire17359/A 1.111 ns (at most 1)
   constrained clock/func 1 register clock pins have no clock: scan_lockup_0/GATE_N
   constrained endpoints/func 3 endpoints are unconstrained: clone_1__24765_/GATE, scan_lockup_0/D, u_fetch.araddr_q[4]$_DFFE_PN0P_/SCD

The resizer's gate cloning in the tree stage had copied the clock gate
``_24765_`` without connecting the copy's clock pin, and moved chain 0's
scan lockup latch onto the copy's output, so the latch had no clock. The
slew lies at a repeater 3.2 mm from the one before it, where the flow's
session reads under 1 ns and sign-off, which scales wire capacitance by
1.12 at the slow corner, reads 1.111 ns.

A last ECO pass now follows the fast hold pass (``eco-fix-orkney``,
flow/orkney/eco_fix.tcl, commit 0e8fbdf). It gives each clock-gate copy's
loads back to the original gate with clock buffers every 400 um, removes
the copy with the buffers that fed it alone, repairs slew and capacitance
to 12% under their limits at the slow corner, repairs slow hold to 0 ns
and routes again as the other ECO passes do. Its result, finished again,
is orkney run 52:

.. code-block:: text

   [INFO FLW-0974] eco_fix.tcl: 4 clock buffers on moved loads
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0038] Inserted 5 buffers in 3 nets.
   eco eco       slow  setup   0.147 ns  hold   0.145 ns

Its message FLW-0973 printed the removed copy's name after the copy had
been destroyed, which gave bytes of freed memory in the log; a later
commit prints the name taken before. The layout does not depend on it.

Orkney run 52 signed off with the release bars after its record had been
renewed the same way (``--only timing,routing,placement,size,power
--record``), from 20:30 to 21:14 UTC:

.. code-block:: text

   SIGNOFF PASS orkney: 31 passed; not applicable: frozen, rebuilt, faults

Its worst setup path is the pose port's clock-gate enable
(``pose_valid`` to ``_24905_/GATE``), at +0.132 ns, and its worst hold
path an AXI4-Lite input, at +0.065 ns at the fast corner
(worst_paths_orkney.txt). The fast hold pass cost the pose gate 17 ps of
slow setup this time (0.190 to 0.173 ns in its guard's sessions), where
it had cost about 0.6 ns in orkney runs 44 to 50. The last pass moved fast
hold from +0.087 ns (run 51) to +0.065 ns, since it repairs and routes at
the slow corner alone. The first record run of run 51 read the top's
power as 13.5 mW, because the partition's release sign-off was rewriting
its report at the time and the top counts each partition with that
report's power. Its figures were not kept.

Figures
=======

The next table compares the build of Release 1.1 with this one.
Slacks are sign-off's, the worst over both modes, with extracted
parasitics and 5% OCV.

============================================  ===================  ===================
Figure                                        Release 1.1          Runs 22 and 52
============================================  ===================  ===================
Partition setup, func slow                    +0.076 ns            +0.165 ns
Partition hold, fast                          +0.042 ns            +0.092 ns
Partition cell area                           1,077,100 um2        1,081,820 um2
Partition wire length                         2,661,600 um         2,609,121 um
Partition power, workload, typical            52.9 mW              52.8 mW
Partition static IR drop, worst rail          0.05%                0.065%
Top setup, func slow                          +0.152 ns            +0.132 ns
Top hold, fast                                +0.081 ns            +0.065 ns
Top hold, slow                                +0.293 ns            +0.138 ns
Top cell area                                 789,790 um2          791,819 um2
Top wire length                               2,224,700 um         2,264,615 um
Top power, workload, typical                  224.5 mW             224.6 mW
Top static IR drop, worst rail (estimate)     0.82%                0.80%
Mutants caught, partition                     29 of 30, 18 of 20   28 of 30, 18 of 20
Mutants caught, top                           26 of 30, 18 of 20   26 of 30, 19 of 20
Lines and branches covered, partition         99.83%, 99.66%       99.83%, 99.67%
Lines and branches covered, top               99.62%, 99.51%       99.63%, 99.53%
Workload steps per 1,000 cycles               3,972                3,972
============================================  ===================  ===================

Release 1.1's figures are from march run 15 and orkney run 44
(release_1_1.rst). The top's slacks, power and IR drop time or draw each
partition by its views and are estimates.

Project checks
==============

``make checks`` ran on the finished layouts of runs 22 and 52, from 20:22
UTC. Its lines:

.. code-block:: text

   PASS scan_shift: 4 chains, 3770 cycles at 40 ns
   PASS scan_shift: 20 chains, 3770 cycles at 40 ns
   PASS reset_xprop: every control output known from cycle 0 after release
   STATUS RESETS PASS
   tap_spread_ns (slow)        0.006      0.100     pass
   insertion_ns (slow)         4.694      5.100     pass
   skew_ns (slow)              0.547      0.700     pass
   tap_spread_ns (fast)        0.002      0.100     pass
   insertion_ns (fast)         2.108      5.100     pass
   skew_ns (fast)              0.238      0.700     pass
   PASS  flat timing func slow: every hop and path at slack >= 0
   PASS  flat timing func fast: every hop and path at slack >= 0
   PASS  flat timing shift slow: every hop and path at slack >= 0
   PASS  flat timing shift fast: every hop and path at slack >= 0
   PASS  hold-buffer share of march 8.74%, within the limit of 10%
   PASS  hold-buffer share of orkney 7.03%, within the limit of 10%
   PASS  utilization and channels: partition figures read, every channel at most 40.0 um
   PASS  top routing layers: signals at or below Metal5 and off the partitions, clocks on TopMetal2 over them, trunk on the top metals
   FAIL antenna_check: 12 of 86 antenna markers on .../orkney/base/6_final.gds over a ratio of 220 or without a ratio

Flat timing read setup +0.144 ns (func slow, ``pose_valid`` to the pose
gate) and hold +0.034 ns (fast, ``s_axil_awaddr[7]`` to
``u_registers.aw_addr_q[7]``). The least hop slacks are 2.812 ns for
setup (func slow, pixel chain from ``u_march3`` into the top) and 0.355 ns
for hold (fast, refill chain from the top into ``u_march0``), over the 72
hop rows of both modes and corners. The clock trunk's 18 nets have 95.4% of
their 7,972 um on TopMetal1 or TopMetal2. The tap report is in
tap_report_orkney.txt.

Open and not run
================

- No single clean ``make signoff`` of the release commit was run. The
  build was made stage by stage at the commits named above, in one folder,
  with the stamps deciding what ran again (section Builds).
- Fast hold is thin at both levels: +0.092 ns in the partition, +0.065 ns
  at the top by sign-off and +0.034 ns in flat timing. The last ECO pass
  sees the slow corner alone and lowered the top's fast hold by 22 ps.
- The top's mutants left five survivors: 12 (``u_refill.token_valid_q``
  without its reset), 24 (bit 1 of the pixel receiver's read-pointer
  increment in ``u_march0``), 26 (the pin side of the status reset's test
  bypass inverted, which only test mode uses), 29 (the loop's write-back
  parity in ``u_march0``) and 98 (a launch write enable of ``u_march2``).
  The partition's left four: 15 (the reset retiming's test bypass), 28
  (``beat_valid_q`` inverted in the block map's sweep restart), 92 and 104
  (two valid flops without their reset). Mutants 26 and 28 are new in this
  draw and have no test yet.
- The resizer's gate cloning is still on in the tree stage. The last ECO
  pass mends a clock-gate copy without a clock after the fact, with clock
  buffers along a straight line from the gate; it does not stop the copy
  from being made.
- The long-step reach halves the step past the block maximum for rays
  steeper than 7/8 post per post of depth, so such rays reach less far in
  a given step limit. The throughput in steps per cycle is unchanged.
- The strict antenna check of the merged GDS (``make antenna-check``, 3,769 s
  on 4 threads) fails: of 8 nets over 200, one is over 220, ``net27920``
  of the partition at bank 1's ``A_ADDR<1>``, at 252.2 on Metal2 up to
  TopMetal2, in every placement. The others lie between 200.2 and 213.4
  (``u_rays.start_y_q[30]`` at ``hold23940`` in the top, and six partition
  nets at SRAM inputs and buffers). March run 21 had none over 208.2. The
  partition's flow places diodes at its inputs and repairs by the kit's
  deck, which passes; the strict deck's net is new in this layout, and no
  re-layout was tried. It stands in signoff/pending.
- The hand-off views were written (27 files) by ``make handoff`` from the
  same build folder, whose clone held 7142a42's flow changes uncommitted on
  commit bbfec33, so the manifest names bbfec33, marked dirty.
- DRC ran the kit's main deck; its extra rules and density were not run,
  as the sign-off notes for a design of over 10,000 cells.
