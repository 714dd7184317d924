.. ============================================================================
.. bench_05_mutants.rst        Partition mutant survivors and the south edge run
.. ============================================================================

=========================================================
bench run 5: partition mutant survivors, south edge run
=========================================================

The partition's mutant check of march run 11 caught 26 of the 30 mutants
drawn over all modules and 16 of the 20 drawn in control logic. The bench
has a new run, ``south_edge``, which catches five of the eight survivors.
The other three change nothing that a legal test can see at the top's
ports. Both levels were run from commit a5f7207 with ``signoff run
signoff/NAME.toml --only lock,design,bench,coverage,mutants -j 2``, and
every check passes at both:

.. code-block:: text

   PASS  bench        12 of 12 items passed, 133 s
   PASS  coverage     3 of 3 items passed, 137 s
   PASS  mutants      2 of 2 items passed, 893 s
   SIGNOFF PARTIAL march (not signed off): 5 passed

.. code-block:: text

   PASS  bench        12 of 12 items passed, 167 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 1418 s
   SIGNOFF PARTIAL orkney (not signed off): 5 passed

The first block is the partition's and the second the top's. Each level
drew the same 50 mutants as in march run 11 and orkney run 35. The
partition's bench tests ``march`` inside the top, and the mutated netlist
stands in all four instances.

1 Survivors
===========

The next table gives each survivor of the partition's draws, what it
changes, and whether any legal use shows it at the top's ports.

======  ====================================================================  ========  ====================
Mutant  Change                                                                At ports  Answer
======  ====================================================================  ========  ====================
8       clearance test for the longest clearance step ignores bit 15          yes       ``south_edge`` frame
11      a ray that starts below row 0 is clamped to row 4, not row 0          yes       ``south_edge`` frame
15      reset bypass of the partition's retiming in test mode stuck off       no        none
27      block map's read address not cleared after the last post beat         yes       ``south_edge`` frame
92      ``u_pixel_hop.ready_seen_q`` without its reset                        no        none
94      RANGE_START_SHIFT written by any head that reads as config index 8    yes       ``south_edge`` frame
97      CLEAR_SHIFT written by any head that reads as config index 9          yes       ``south_edge`` frame
104     ``u_refill.rf_out_valid`` without its reset                           no        none
======  ====================================================================  ========  ====================

Mutant 8 leaves bit 15 out of the test for the longest step other than
``e = 7``. A shifted clearance of 32,768 to 32,831 then falls through to
bits 5 to 1 and gives a step of at most 32 minimum steps instead of 64.
That is 64 values in 32,768 at any CLEAR_SHIFT, and only where the ray is
not above the block maximum. A scratch copy of the reference model (not
kept), changed in the same way as each of mutants 8, 11, 27, 94 and 97,
gave the same images and step counts as before for every earlier case.

Mutant 11 is not the change that its text suggests, and the previous record
(bench run 4, section 3) read it as the north clamp. The clamp is two
``$mux`` cells, and pin B of the outer one is the value for ``below_y``,
which is 0. The mutated netlist of march run 11 shows it:

.. code-block:: text

   assign _1541_ = _1525_[25] ? { 3'h0, _0823_, 2'h0 } : _1539_;
   assign _0823_ = 1'h0 ^ _0977_[11];

A ray that starts below row 0 therefore samples rows 4 and 5 in place of
rows 0 and 1. The launch's clamp serves only a ray's first step, and such a
ray ends after that step (Orkney-SVR specification, section 5.4). No earlier
case has a ray that starts south of the window.

Mutant 27 concerns the dilation of the block map, whose row pass must
start at entry 0. The read address is cleared in the cycle after post beat
1023. With ``beat_valid_q`` inverted, the clear comes only in a cycle that
holds no beat while the post index is 1023, which is a gap between beats
1022 and 1023. In every run the two beats reach every partition in
consecutive cycles (a probe copy of the bench, not kept, printed them for
all four partitions in all eight runs). The address then keeps block 63
from beat 1023, and the first step of the row pass reads entry 63 and later
writes its result there. Beat 1023's own write lands one cycle after that
read, so the value read is the maximum of rows 56 to 62 of block (7, 7).
Entry 0 keeps its undilated value, entry 1 takes that maximum, and entry 63
loses row 63. After the column pass, blocks (1, 0) and (1, 1) hold it. A
probe of the new run on the mutated netlist (not kept) printed 63,457 in
both, where the unmutated map holds 1,000. The scratch model, changed in
the same way, moves no step of the earlier cases. The tall posts of
``window_corner`` stand on row 63, which the first read misses.

Mutants 94 and 97 drop ``config_beat`` from the write of one config
register. The index in bits 63 to 60 of the receiver's head then writes the
register alone, whatever the head holds: a post, a descriptor, a mark or the
stale entry of an empty receiver. Descriptors and marks carry 0 there. A
post beat carries the post at ``x + 3`` in bits 63 to 48, so a post of
0x8000 to 0x8FFF there reads as index 8 (RANGE_START_SHIFT, mutant 94), and
one of 0x9000 to 0x9FFF as index 9 (CLEAR_SHIFT, mutant 97). The posts come
after the config beats and before the descriptors, so the false value holds
for every ray of the frame. No earlier terrain has such a post. The tallest,
60,000 in ``window_corner``, reads as index 14.

Mutant 15 acts only with ``test_mode`` high. The retiming flops still clear
at once when the partition's reset falls, so the reset asserts as before,
and only its release moves. The partition leaves reset two ``clk`` edges
after the top instead of with it. Over those two edges every output of the
partition holds its reset value. The unmutated partition differs only in its
two ready outputs, which rise at the first edge. Every sender that reads
them, the top's refill sequencer and end-token injection or the west
partition's hop, launches a beat only when it has one to send, and after a
reset the first one is a config beat, which needs a pose, the CORDIC and
the frame constants first. The RTL has no scan chains, so nothing shifts
through the retiming flops in an RTL run. The case is the one of the top's
mutant 97 in the previous record, and it is left to the scan shift
simulation of the netlist.

Mutant 92 removes the reset of the hop's copy of the east receiver's ready,
which gates every launch of the pixel hop. Its next value is that ready, a
flop of the east partition's hop receiver, or for ``u_march3`` of the top's
receiver. Both clear at once when the core reset falls, because one reset
reaches them at the same moment. From the first ``clk`` edge of a reset the
copy therefore holds 0, its reset value, and a reset lasts at least 4
``clk`` cycles (Orkney-SVR interface, section 6.1). Before that edge a
launch also needs an item at the head of the hop's receiver or in a packer
queue, and the same reset has cleared those. For ``u_march3`` one more
difference remains. The top's receiver leaves reset two edges before the
partition, so the copy can be 1 when the partition leaves reset, one edge
before the unmutated copy. The first item that could launch is a ray's
record or the end token, thousands of cycles after the next pose.

Mutant 104 removes the reset of the refill hop's valid output. Its next
value is the forward condition, which needs a beat in the partition's own
receiver, and that receiver clears at once when the reset falls. From the
first ``clk`` edge of a reset the flop is 0. Before that edge it can still
hold a 1 from a beat forwarded in the cycle before. The east receiver is in
reset by then, so its count and pointers stay at 0, and only its entry 0,
which has no reset, takes the beat. The first beat after the reset writes
entry 0 again before the count rises, and every use of the head waits for
the count. The output of ``u_march3`` is not connected.

The bench applies ``rst_n`` alone during the refill, during the pixel
output and, in the new run, with the pixel chain backed up. A probe copy of
the bench (not kept) printed the partitions' ports as ``rst_n`` fell. In
both resets runs the fall into the refill finds ``rf_out_valid`` high in
``u_march0`` to ``u_march2``, and most falls find every east ready high, so
the states in which mutants 92 and 104 differ are reached. With the chain
backed up every east ready is low, which equals the reset value. Every run
passes with mutants 15, 92 and 104 in the partition's sign-off run, which
agrees with the reasoning above. A check of the state inside the design is
not possible, because the sign-off check does not let the bench reach
inside it.

2 South edge run
================

The ninth run, ``south_edge`` (seed 8), first starts a frame of the new case
with ``pix_tready`` held low. It waits 2,000 cycles after ``pix_tvalid``
rises, so that the record queue, the pixel chain and the loops stall, and
applies ``rst_n`` alone for 4 cycles. A pose is offered in the first cycle
after the reset, and the frame is rendered and checked as every frame is,
with its image, STEP_COUNT, MARCH_CYCLES, FRAME_COUNT and IRQ_STATUS.

The case, ``south_edge``, comes from the reference model's case generator.
The pose stands at (28.5, 0.5) with a yaw of 170 degrees and EYE_OFFSET at
0xFFFF, so the left eye stands at (28.33, -0.48) below row 0 and the right
eye at (28.67, 1.48). RANGE_START_SHIFT and CLEAR_SHIFT are 0. The terrain
is flat at 1,000 hu apart from the posts that the next table lists, with
what each shows.

==========================================  =================================================
Feature                                     Shown by the frame
==========================================  =================================================
posts (28, 0) and (29, 0) at 30,000 hu      every left-eye ray starts below row 0 and
                                            fills its column from the clamped rows 0 and 1
pose height 16 x 3,050 + 16 (hu / 16)       every right-eye first step has a clearance of
                                            exactly 2^15 + 32 and a step of 64 (``e = 6``)
rows 60 and 61 of block (7, 7) tall         more than 100 right-eye steps of 8 posts in
                                            blocks (1, 0) and (1, 1), all below that maximum
posts (60, 60) to (63, 60)                  post beat 975 reads as config index 8, with a
                                            start shift of 6 and other limits
posts (60, 61) to (63, 61)                  post beat 991 reads as config index 9, with a
                                            clear shift of 15 and other shade fields
==========================================  =================================================

The generator's check asserts each of these, and ``make cases`` compares
the 55 case files. The check was seen to fail on two altered poses, one
1 higher ("a right-eye first clearance differs") and one a post further
north ("a left-eye ray takes a second step"). The frame has 8,474 steps, so
it costs little more than its 327,680 pixel beats.

Each survivor was also run with the new bench on the sign-off's mutated
netlist of march run 11, compiled as its own command file does, one mutant
selected at a time. The results are given in the next table.

=================  ==================================================================
Scratch mutant     ``south_edge`` run
=================  ==================================================================
none               BENCH PASS
8                  STEP_COUNT 8875, expected 8474
11                 eye 0 column 0 group 0 is 0000000000000000, expected ffffffffffffffff
15                 BENCH PASS
27                 STEP_COUNT 9559, expected 8474
92                 BENCH PASS
94                 eye 0 column 0 group 0 is 0000000000000000, expected ffffffffffffffff
97                 STEP_COUNT 243297, expected 8474
104                BENCH PASS
=================  ==================================================================

Mutant 94 starts every ray 4 posts out (a start shift of 6), so the left
eye's first footprints move off the wall. Mutant 97 sets the clear shift to
15, so almost every step that is not above the block maximum is a minimum
step.

3 Figures
=========

The next table gives the figures of both levels. The figures before are
those of the release sign-off of march run 11 and orkney run 35, and the
figures after come from the runs named above.

===============================  ============  ============  ============  ============
Figure                           Top before    Top after     March before  March after
===============================  ============  ============  ============  ============
Mutants over all modules         26 of 30      26 of 30      26 of 30      29 of 30
Mutants in control logic         18 of 20      18 of 20      16 of 20      18 of 20
Lines covered                    99.62%        99.62%        99.83%        99.83%
Branches covered                 99.51%        99.51%        99.66%        99.66%
Bench processor time             32.6 s        32.9 s        29.0 s        39.8 s
Bench runs                       8             9             8             9
Workload steps per 1,000 cycles  3,972         3,972         3,972         3,972
===============================  ============  ============  ============  ============

The top's six survivors (12, 23, 26, 29, 97 and 98) are those of orkney
run 35, and the new run catches none of them. The machine was running
layout runs, which slows every simulation. In the partition's run the eight
earlier runs took 37.0 s together, against 29.0 s in march run 11, and
``south_edge`` took 2.8 s. In the top's run they took 30.4 s and
``south_edge`` 2.5 s. The bench stays under 40 s at both levels, with only
0.2 s to spare in the partition's run.

4 What was not run
==================

Gate-level simulation was not run with the new run, and the top's
survivors were not analysed again. The scan shift simulation, which covers
mutant 15, was not run. The mutants were not rebuilt by hand in a copy of
the RTL, because the sign-off's own mutated netlist selects each of them
exactly.
