.. ============================================================================
.. bench_04_mutants.rst        Mutant survivors and the corner window frame
.. ============================================================================

====================================================
bench run 4: mutant survivors, corner window frame
====================================================

The top's mutant check caught 25 of the 30 mutants drawn over all modules,
one short of its bar of 85%, and 18 of the 20 drawn in control logic. The
``boundary_4k`` run now renders a second frame with the eyes at the window's
south-west corner, and the top catches 26 of 30. Both levels were run with
``signoff run ... --only lock,design,bench,mutants,coverage``, and every check
passes at both:

.. code-block:: text

   PASS  bench        11 of 11 items passed, 63 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 657 s
   SIGNOFF PARTIAL orkney (not signed off): 5 passed

The same 30 and 20 mutants were drawn before and after the change.

1 Survivors
===========

The next table gives each survivor of the top's draws, what it changes, and
whether any legal use shows it at the top's ports.

======  ================================================================  ========  =========================
Mutant  Change                                                            At ports  Answer
======  ================================================================  ========  =========================
11      ``u_march0`` bank 3 write enable stuck high                        yes       corner window frame
12      ``u_refill.token_valid_q`` without its reset                       no        none
23      ``u_march0`` pixel receiver, bit 1 of the next read pointer at 0   no        none
25      ``u_march2`` reset retiming, first flop stuck high                 no        none
29      ``u_march0`` slot 4 even slope also written by odd write-backs     no        none
97      ``u_march0`` reset bypass in test mode stuck off                   no        none
98      ``u_march2`` slot 0 outside flag, clear loses launch priority      no        none
======  ================================================================  ========  =========================

Mutant 11 is real. After the last post beat the post index wraps to 0, so
bank 3 keeps writing word 0 with the odd posts of that beat, (61, 63) and
(63, 63), over posts (1, 1) and (3, 1). No earlier case sampled that word
from ``u_march0`` with a visible result.

Mutant 12 changes one cycle only. The flop's next value is 0 whenever the
refill sequencer is in reset, so it clears at the first ``clk`` edge of any
reset, which lasts at least 4 cycles. Its only load is ``u_march0``'s pixel
receiver, held in reset by the same synchronized reset over that edge.

Mutant 23 is the case of a receiver with one item in flight. The top injects
one end token per frame, always the same item (kind 3, tag 0, data 0), and the
next token comes long after the last has left. Reading entry 0 where entry 2
was written returns an identical copy.

Mutant 25 releases ``u_march2`` one ``clk`` edge before the other partitions.
Its neighbours are still in reset and every queue is empty, and no item can
reach a partition that soon, because a frame needs a pose, the view setup and
ten config beats first. The release cycle is visible only inside the design.
The sign-off check does not let the bench reach inside the design (its
``bench/inside`` item), so no check was added. Mutant 97 is the same in test
mode: ``u_march0`` would leave reset two edges after the rest. The RTL has no
scan chains, so nothing shifts through the retiming flops in an RTL run. The
bypass matters for the netlist's chains, which the project's scan shift
simulation covers. That simulation was not run here.

Mutant 29 needs a ray whose even step issues 14 or more cycles after its odd
step, because a step reads its slope register at its E1 edge and the odd
step's write-back lands at edge 14 after that step's E0. Otherwise the even
step's own write-back rewrites the register before the next read. A slot is
ready 7 cycles after it issues, and the rotation can pass a ready slot only
for slots between the last one issued and itself, so at most 6 times. Only
if the slot was itself the last one issued can 7 others pass it. No slot was
then ready, so they must all be fresh launches, at most one a cycle into the
lowest free slot, and slot 4 is passed at most 4 times. The gap is therefore
at most 13 cycles. A probe copy of the loop (not kept) measured gaps of 7
cycles (13,272 times) and 8 cycles (5,548,916 times) and no other over all
eight runs.

Mutant 98 is not what its description suggests. In the form that Yosys reads,
slot 0's outside flag has two enables in order: the launch write, then a clear
on an update step. The mutant drops only the launch's priority over the clear.
A launch goes either to the slot whose ray ends at E5, which then has no
update, or to a free slot, which has no step in flight, so the two enables
never meet. The probe counted no cycle with both in any partition over all
eight runs.

2 Corner window frame
=====================

The reference model's case generator has a new case, ``window_corner``, and
the ``boundary_4k`` run renders it after its first frame and checks the image,
STEP_COUNT, MARCH_CYCLES, FRAME_COUNT and IRQ_STATUS as for every frame. The
left eye stands beyond the west edge at (-0.57, 1.40), and the right eye at
(1.17, 0.40). The window's four last posts, which one post beat carries, are
60,000 hu tall.

Every right-eye ray starts on word 0 of all four banks, so a bank write that
outlasts the refill shows in its first step. Every left-eye ray starts
outside the window and takes a first step of 8 posts that lands inside. The
Orkney-SVR specification, section 5.4, ends such a ray after that step, so
the left eye sees no terrain. The generator's check asserts both properties,
and ``make cases`` compares the 50 case files.

Each mutant was also built by hand in a scratch copy of the RTL, in the one
partition named, and run with the new bench. The results are given in the
next table.

=====================================================  ==============================================================
Scratch mutant                                         ``boundary_4k`` run
=====================================================  ==============================================================
11, bank 3 write enable high in ``u_march0``           eye 0 column 0 group 0 is ffffffffffffffff, expected 0
Launch write of slot 0's outside flag removed          eye 0 column 8 group 0 is 6b6b6b6b6b6b6b6b, expected 0
in ``u_march2``
=====================================================  ==============================================================

The second row is a stronger form of mutant 98. The earlier cases could not
catch it, because their rays that start outside also take their next step
outside.

3 Figures
=========

The next table gives the figures of the two levels before and after the
change. The partition is tested as ``u_march0`` inside the top's bench.

===============================  ============  ============  ============  ============
Figure                           Top before    Top after     March before  March after
===============================  ============  ============  ============  ============
Mutants over all modules         25 of 30      26 of 30      26 of 30      26 of 30
Mutants in control logic         18 of 20      18 of 20      16 of 20      16 of 20
Lines covered                    99.61%        99.62%        99.83%        99.83%
Branches covered                 99.51%        99.51%        99.66%        99.66%
Bench processor time, 8 runs     25.1 s        27.8 s        25.2 s        26.0 s
Workload steps per 1,000 cycles  3,972         3,972         3,972         3,972
===============================  ============  ============  ============  ============

The ``boundary_4k`` run takes 3.8 s instead of 2.2 s, and its watchdog is now
900,000 cycles. The partition's survivors (8, 11, 15, 27, 92, 94, 97 and 104)
are the same as before and were not analysed. Partition mutant 11 moves the
clamp of a ray that starts beyond the north edge from row 62 to row 58, and a
case with such a ray whose first step shows would catch it.

4 What was not run
==================

Gate-level simulation was not run with the longer run. The top meets its bar
with no margin, and any RTL change redraws the mutants. The scan shift
simulation, which covers the reset bypass of mutant 97, was not run.
