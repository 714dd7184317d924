.. ============================================================================
.. bench_03_phase.rst          Pixel hop priority and partition phase
.. ============================================================================

================================================
bench run 3: pixel hop priority, workload passes
================================================

The workload (2,560 rays of 1,024 steps, all in step, horizon mid-screen) read
3,945 steps per 1,000 cycles against the limit of 3,950. With the upstream
receiver served first at every pixel chain hop it reads 3,972, and both
sign-off configurations pass every bench run:

.. code-block:: text

   FIGURE steps_per_kcycle 3972
   figures: bench_steps_per_kcycle=3972
   fail pending/run/test=workload: nothing fails under the pending row march:bench:run/test=workload: remove the row

The one remaining failure is that pending row, which now lists a miss that no
longer occurs.

1 Cause as measured
===================

A probe copy of the bench (not committed) counted, per partition and per round
of 8 rays, the cycles in which ``pack_stall`` held the loop and the items that
the packer queued. A round is counted from one take of a descriptor with index
a multiple of 8 to the next. Every ray queues 61 items, and about 330 of a
round's 488 come in its first 700 cycles, at up to 0.85 items per cycle, while
every column fills its lowest rows. The last hop carries one item per cycle,
so the bursts of two partitions cannot pass together. The next table gives
rounds from the workload as built.

=====  ==============================  ==============================  ==============================  ==============================
Round  ``u_march0`` start, len, stall  ``u_march1`` start, len, stall  ``u_march2`` start, len, stall  ``u_march3`` start, len, stall
=====  ==============================  ==============================  ==============================  ==============================
2      10,485  9,086  895              10,491  9,086  896              10,069  8,658  475              9,734  8,317  138
6      44,164  8,313  121              44,335  8,385  193              43,075  8,249  57               42,534  8,198  6
22     175,733  8,218  26              176,403  8,220  28              174,658  8,217  25              173,704  8,198  6
79     643,849  8,205  13              644,757  8,205  13              642,696  8,204  12              641,127  8,198  6
=====  ==============================  ==============================  ==============================  ==============================

With the hop taking turns between upstream and local items, ``u_march3`` gets
half of the last hop during a burst and ``u_march0`` an eighth. The first
round costs ``u_march0`` 895 stalled cycles and ``u_march3`` 138. The
partitions then stay apart in phase, but the west still loses 13 to 30 cycles
a round against 6 for ``u_march3``, so by the last rounds ``u_march3`` starts
2,700 to 3,600 cycles ahead. The frame's stalls total 3,488, 4,394, 2,342 and
765 cycles. Even ``u_march3`` loses 6 cycles a round, which matches its eight
rays ending together into the four-entry column-end queue, although that was
not traced.

The stalls alone cost less than 1 %. The loss is at the end of the frame. The
refill chain deals each descriptor to the first partition with room, and the
partition ahead in phase frees its slots first, so ``u_march3`` took 648 rays
and ran its 81st round alone (last issue at 665,715 against 659,098 to
660,121 in the others). Partitions kept in phase would meet in every round as
they do in the first, which costs 138 to 896 stalled cycles each.

2 Attempts
==========

Each attempt was built as a scratch copy of the RTL and run on the top-level
bench with the probe, at 8 rays in flight. The next table gives the figure,
the rays dealt and the stalled cycles per partition.

===========================================  ======  ======================  ==========================  ====================================
Change                                       Figure  Rays dealt, 0 to 3      Stalled cycles, 0 to 3      Result
===========================================  ======  ======================  ==========================  ====================================
As built, hop takes turns                    3,945   636, 636, 640, 648      3,488  4,394  2,342  765    ``u_march3`` runs a round alone
Local queues first at the hop                3,946   636, 636, 640, 648      4,326  3,106  1,728  486    ``u_march3`` further ahead
Local first in one grant of four             3,935   640, 636, 636, 648      1,241  3,324  4,323  2,322  no gain
Beat queue of 16                             3,946   636, 636, 640, 648      2,434  3,273  1,444  611    run queue fills instead
Beat queue of 32                             3,946   636, 636, 640, 648      2,393  3,081  1,222  588    no gain, 2,016 more flops
Beat 16, run 16, column-end 8                3,946   636, 636, 640, 648      2,503  3,336  1,499  487    no gain, 1,440 more flops
Upstream first                               3,972   640, 640, 640, 640      480  1,724  3,086  4,350    kept
Upstream first, run queue of 8               3,972   640, 640, 640, 640      160  1,522  2,884  4,300    no gain, 144 more flops
Upstream first, beat 16, run 16, end 8       3,982   640, 640, 640, 640      0  944  1,858  2,762        +10 for 1,440 more flops
===========================================  ======  ======================  ==========================  ====================================

Deeper queues absorb part of a burst but do not change which partition runs
ahead, so the frame still ends with ``u_march3``'s extra round. An equal share
of the last hop for every partition was not built. The tag has no spare bit
for a hop count, a partition does not know its index, and the measurement
shows that partitions kept in phase meet in every round.

With the upstream receiver first, the west runs ahead in the order of the
refill chain's dealing, and every partition takes 640 rays. The first round
now costs ``u_march3`` 1,120 stalled cycles and ``u_march0`` 6, and the last
rounds start at 640,842, 642,088, 643,452 and 644,708. The frame ends with
``u_march3``'s last issue at 661,108, 3,876 cycles after ``u_march0``'s.

3 Change kept
=============

``march_pixel_hop`` grants the upstream receiver whenever it holds an item
(other than a token that may not yet leave), and the local queues rotate among
themselves in the remaining cycles. The two-bit record of the last grant is
gone, so the partition has two flops fewer. A local item can wait only while
the west keeps the chain busy, and the west's loops stall once their own
queues fill, so the wait ends with the west's items of the frame. The
end-token rule, the chain protocol and the loop are unchanged. The pixel hop
unit bench now checks that upstream goes first and the local queues rotate,
with upstream in random gaps so that both cases occur. The rule is in the
Orkney-SVR specification, section 6.7.

The next table gives the workload at other sizes, each built as a scratch
copy with ``RAYS`` changed in both levels.

=====  ============  ==============  =====================================
N      As built      Upstream first  Upstream first, beat 16, run 16, end 8
=====  ============  ==============  =====================================
7      3,927         3,953           3,960
8      3,945         3,972           3,982
10     3,942         3,952           3,955
12     3,902         3,942           3,952
=====  ============  ==============  =====================================

The change raises the workload at every size tried, but it does not make it
independent of ``N``. At 12 rays every partition takes 640, and the loss is
the 5,091 cycles by which ``u_march3`` ends behind ``u_march0``. At 10 rays
``u_march0`` takes 644 and runs 4 rays alone.

4 Runs and what was not run
===========================

Both sign-off configurations were run with ``--only lock,design,bench``. All
eight bench runs pass at both levels, and the workload reads 3,972 at both.
Each reports the pending row of the workload as stale. The plumbing unit
benches pass (chain receiver, refill in both positions, packer, pixel hop),
and the partition lint reports the same eight unused-bit warnings in the march
loop, occlusion unit and sample as before the change. The top's unit benches
(view, registers, fetch, pixels, top) and the march core unit tests pass.

Sizes 9 and 11 were not run, and sizes other than 8 were run only on the
workload. The reference model and the throughput document leave out the pixel
chain and were not changed. No synthesis or layout was run with the change.
