.. ============================================================================
.. bench_07_corner_peak.rst    Partition mutant 28 and the corner peak case
.. ============================================================================

==================================================
bench run 7: partition mutant 28, corner peak case
==================================================

The partition's mutant check of commit 6b9921c left mutant 28 alive beside
15, 92 and 104, which bench run 6 answers. Mutant 28 is the block map's
dilation starting at the wrong entry, the mutant that bench run 5 numbered
27 and caught with the ``south_edge`` frame. The ``south_edge`` run now
renders a second frame, of the new case ``corner_peak``, which catches it.

1 Cause
=======

The mutant inverts ``beat_valid_q`` in the first term of
``u_core.u_blockmax.sweep_restart``. The read address is then not cleared
after post beat 1023, and the first step of the row pass reads entry 63 in
place of entry 0 (bench run 5, section 1). Blocks (1, 0) and (1, 1) end up
with the maximum of rows 56 to 62 of block (7, 7), which lies outside their
neighbourhood (Orkney-SVR specification, section 6.2).

In ``south_edge`` the right eye's rays cross those blocks above the ground.
Since the step past the block maximum takes its exponent from the ray's
direction (specification, section 5.3), these rays, with a reach of 0.92
to 1.05 post per post of depth, step past it with ``e = 6``. At a
CLEAR_SHIFT of 0 their clearance steps are ``e = 6`` as well, so the wrong
map entry moves no step. A probe copy of the bench on the mutated RTL (not kept)
printed 63,457 for both blocks, where the real map holds 1,000, and every
step in them had ``e = 6`` either way.

2 Fix
=====

The case ``corner_peak`` comes from the reference model's case generator.
The terrain is flat at 1,000 hu, with walls of 2,000 hu along row 32 and
column 32 and posts of 30,000 hu at (58, 58) to (60, 60). The pose stands
at (1.5, 1.5), 400 hu above the ground, with a yaw of 45 degrees. The other
registers are the scene defaults (STEP_LIMIT 192, CLEAR_SHIFT 4). The
rays reach 0.71 to 0.96 post per post of depth, and 1,682 of the 2,560
reach at most 0.875, so their steps past the block maximum take ``e = 7``,
which no clearance step can give.

The generator's check asserts that blocks (1, 0) and (1, 1) hold less than
the tall posts and that at least 500 steps there take ``e = 7`` below them
(765 do). It was seen to fail on three altered inputs: the tall posts moved
to row 63, also placed in block (1, 1), and the eye 100 hu above the
ground. ``make cases`` passes with 70 files.

The ``south_edge`` run loads the case after its first frame and renders it
with the usual checks of image, STEP_COUNT and MARCH_CYCLES. Its watchdog
rises from 500,000 to 900,000 cycles. The frame has 440,258 steps, about
110,000 cycles of march in each partition, so its 327,680 pixel beats set
its length.

The change was built by hand in scratch copies of the RTL and the bench,
with Verilator as the sign-off builds the bench. The results are given in
the next table.

==============  ===========================================================================
Design          ``south_edge`` run, seed 8
==============  ===========================================================================
unmutated RTL   BENCH PASS, 4.8 s
mutant 28       frame corner_peak: eye 0 column 688 group 20 is 000000006c6c6c6c,
                expected 0000006c6c6c6c6c
==============  ===========================================================================

3 Figures
=========

Both runs of the next table are ``signoff run signoff/march.toml --only
lock,design,bench,coverage,mutants -j 2``, at commit 6b9921c and with the
change. The machine ran a layout build at the same time, which moves the
bench times by up to a third.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Mutants over all modules       28 of 30      29 of 30
Mutants in control logic       18 of 20      18 of 20
Lines covered                  99.83%        99.83%
Branches covered               99.67%        99.67%
Bench runs                     10            10
Bench processor time           40.5 s        36.6 s
``south_edge`` processor time  2.2 s         3.5 s
Mutants check time             1,003 s       1,140 s
=============================  ============  ============

Both runs drew the same 50 mutants, and only mutant 28 changed its verdict.
It is now caught by the ``south_edge`` run, and 15, 92 and 104 survive as
before:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1140 s
           note: survivor 15 (all): rtl/common/reset_sync.sv:23: u_reset.u_retime.test_mode stuck at 0 [...]
           note: survivor 92 (control): rtl/march/march_pixel_hop.sv:217: u_pixel_hop.ready_seen_q is never reset
           note: survivor 104 (control): rtl/march/march_refill.sv:117: u_refill.rf_out_valid is never reset

4 Top level
===========

The top's bench shares the run. ``signoff run signoff/orkney.toml --only
lock,design,bench,coverage,mutants -j 2`` passes every check with the
change, with 26 of 30 mutants over all modules and 19 of 20 in control
logic, the figures of the README. Its ten runs took 44 s together, 4.7 s of
it in ``south_edge``, and the check notes that this is over 40 s:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 293 s
           note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1390 s

5 What was not run
==================

The top's checks were not run before the change, so its figures have no
measured before. Gate-level simulation was not run with the new frame. The
mutant was built by hand as above and not selected in the sign-off's own
mutated netlist.
