.. ============================================================================
.. bench_01_throughput.rst     Workload throughput, three attempts
.. ============================================================================

=============================================
bench run 1: workload throughput, 3 attempts
=============================================

The workload (2,560 rays of exactly 1,024 steps, all in step) is the
specification's throughput case, with a limit of 3,950 steps per 1,000
cycles. The first complete RTL read:

.. code-block:: text

   FIGURE steps_per_kcycle 3933
   BENCH FAIL: 3933 steps per 1,000 cycles is below 3,950

A probe copy of the partition (not committed) counted pack stalls and idle
issue cycles per partition. Three fixes were tried, each from a cause that
the probe showed. The figures are from the top-level bench on RTL.

=====================================================  ==========  =====================================
Change                                                 Figure      Result
=====================================================  ==========  =====================================
First RTL, four-way hop rotation, beat queue of 4      3,933       western packers stall 2.8k to 3.9k cycles
Hop alternates upstream and local, beat queue of 8     3,945       kept; stalls fall, rays dealt 636 to 648
Launch queue of 8, 7 or 8 rays in flight               3,927       no gain; all idle cycles are in the drain
Round-robin dealing by a skip count, queue of 4        3,627       head-of-line blocking on the refill chain
Round-robin dealing, launch queue of 8                 3,972       passes, but see below
=====================================================  ==========  =====================================

The remaining loss is the frame's drain. The refill chain deals each
descriptor to the first partition with room, and the four partitions ended
with 636, 636, 640 and 648 rays. A partition with more rays runs one more
ray time, about 7,200 to 8,200 cycles, after the others have drained, which
is about 1.2% of the frame.

Round-robin dealing with a launch queue as deep as the rays in flight meets
the limit on the workload, but it was not adopted. A descriptor for a full
partition then waits at that partition's receiver and blocks the others, and
the reference model's cycle model put frames of mixed ray lengths 6.4% to
8.2% over the specification's frame-time formula, against 0.9% to 1.6% with
the present dealing. The workload miss stays listed in tb/pending with its
figure.

Not run: the dealing experiments at 7, 9 to 12 rays in flight, and any
dealing rule that keeps the first-with-room order but balances the drain.
