.. ============================================================================
.. bench_02_quota.rst          Descriptor quota per partition, not adopted
.. ============================================================================

=============================================
bench run 2: a descriptor quota, not adopted
=============================================

The workload (2,560 rays of 1,024 steps, all in step) reads 3,945 steps per
1,000 cycles against the limit of 3,950. Both sign-off configurations, run
with ``--only lock,design,bench``, give the same verdict:

.. code-block:: text

   FIGURE steps_per_kcycle 3945
   BENCH FAIL: 3945 steps per 1,000 cycles is below 3,950 (cycle 666334)
   OPEN  bench        10 of 11 items passed

The other seven bench runs pass at both levels.

1 Rule tried
============

A partition other than the last took a descriptor only when its launch queue
had room and it had taken fewer than a quarter of the frame's descriptors
(2 x 1,280 / 4 = 640). The count was cleared by the frame's first config
beat, which comes before every descriptor of the frame in the order of the
Orkney-SVR specification, section 8.1. The last partition took every
descriptor that reached it, as it does now. Note that the quota must also
gate the descriptor valid towards the launch queue. A first build gated only
the take, and the queue then accepted descriptors that were also forwarded,
which the bench reports as columns written twice.

2 Reference model
=================

The quota was added to the reference model's issue schedule and compared with
the present dealing on the frames of the throughput document. The next table
gives the model's frame time in cycles.

==================  ==  =========  =========  ========
Frame               N   Present    Quota      Change
==================  ==  =========  =========  ========
workload            7   659,486    659,493    +0.00 %
                    8   662,542    655,422    -1.07 %
                    9   661,522    661,541    +0.00 %
                    10  662,536    655,426    -1.07 %
                    11  660,488    660,519    +0.00 %
                    12  658,478    658,478    0.00 %
uniform 1 to 1,024  7   335,342    335,342    0.00 %
                    8   334,739    335,664    +0.28 %
                    9   335,054    334,767    -0.09 %
                    10  333,162    340,385    +2.17 %
                    11  333,122    338,648    +1.66 %
                    12  333,843    333,843    0.00 %
==================  ==  =========  =========  ========

The ``terrain_b`` frame with a 1,024-step limit changes by -0.01 % to +0.04 %.
On uniform lengths at N = 10 the quota moves the frame from 0.91 % to 3.10 %
over the specification's frame-time formula, although every partition then
gets 640 rays. With uneven lengths equal ray counts are not equal work, and
a partition that reaches 640 early stands idle while the others drain. First
with room balances the steps instead. The quota is more than 1 % worse than
the present dealing at two of the accepted sizes, so it was not carried into
the RTL.

3 Bench on a probe copy
=======================

A probe copy of the RTL and bench (not committed) counted the rays dealt to
each partition and its last issue cycle. The next table gives the workload at
N = 8.

===========================  ======  ======================  =====================================
Dealing                      Figure  Rays dealt, 0 to 3      Last issue, ``u_march0`` to ``u_march3``
===========================  ======  ======================  =====================================
First with room, as built    3,945   636, 636, 640, 648      659,213  660,121  659,098  665,715
Quota of 640                 3,945   636, 636, 640, 648      659,213  660,121  659,098  665,715
Quota, held in the last 32   3,932   640, 640, 640, 640      660,720  667,908  660,411  657,517
===========================  ======  ======================  =====================================

The quota changes nothing in the RTL. It can only stop a partition from
taking more than 640, and the partition dealt too many is ``u_march3``,
which has to take what reaches it. The model puts the surplus in
``u_march0`` and ``u_march1`` instead, because it leaves out the pixel
chain. In the RTL the first round of rays (from first take to the next
round's first take) lasts 9,221 cycles in ``u_march0`` and 8,452 in
``u_march3``, and later rounds average 8,200 to 8,240 cycles in every
partition. This points to the western packers' stalls on the pixel chain
(bench run 1) while every column fills its lowest rows, but the stalls were
not counted here. By the frame's end ``u_march3`` starts its rounds 2,700 to
3,600 cycles ahead of ``u_march0`` and ``u_march1``, and takes the frame's
last descriptors.

The third row also held a descriptor at any partition below its quota once
the descriptor's index (eye x 1,280 + column) reached 2,528. That deals
exactly 640 rays to each partition but reads 3,932. The partition holding
the chain for room starves the others, and a partition whose last rays
arrive four at a time runs them below 7 occupied slots. Equal ray counts
therefore do not give equal finish times while the partitions' rounds are
out of phase.

4 Not run
=========

The quota was not built into the repository's RTL, so the unit benches, the
other seven bench runs with the quota, and the specification and throughput
document were left as they are. Mixed-length frames were compared in the
model only, and the RTL only at N = 8. The miss stays listed under the
workload run in the sign-off pending list.
