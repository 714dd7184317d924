.. ============================================================================
.. march_20_fixed_diodes.rst   Fixed input diodes, march run 20, orkney run 48
.. ============================================================================

==================================================================
Fixed input diodes: march run 20 and orkney run 48, not signed off
==================================================================

The Release 1.2 build (orkney_46_release_build.rst) left 21 partition
hops over the strict antenna deck's ratio, up to 294.3, because the tree
stage's hold repair had put a delay cell on the partition's input nets
ahead of the input buffers, away from the diodes. This record gives the
cure and the two builds that carried it. Neither signed off, so Release
1.1 stays the signed-off release.

Cause, read from march run 19's databases
=========================================

A script over the port nets of march run 19 (the Release 1.2 build)
measured, for each of the 164 signal inputs, the distance from its diode
to the nearest cell that the net drives:

==============  ==========================  ========  ========  ========  ===============
Database        Port nets with a hold cell  Median    90%       Worst     Over 10 um
==============  ==========================  ========  ========  ========  ===============
3_place         0                           1.9 um    3.8 um    7.6 um    0
4_cts           159                         66.1 um   113.3 um  280.7 um  156
6_final         160                         68.6 um   116.0 um  280.7 um  164
==============  ==========================  ========  ========  ========  ===============

Even against the input buffers that the hold cells stand in front of,
the diodes had moved 12.8 um at the median and 177 um at most in the tree
stage's legalisation.

Cure (flow/march/input_diodes.tcl)
==================================

Each trial below ran the tree stage alone on march run 19's synthesis and
placement, at 4 or 8 threads.

- Diodes placed again beside the gates after the tree stage's repair:
  68 of 164 ended over 15 um from their cell, since hold cells crowd the
  partition's edge by then. Not kept.
- Diodes placed at placement, each diode and its cell fixed (FIRM), and
  the port nets and those cells marked dont_touch: the tree stage inserted
  3,836 hold cells instead of 978, in front of each register. Not kept.
- As above with only the port nets dont_touch: 991 hold cells, none on a
  port net, every diode within 7.6 um of its cell. Repair resized four
  fixed input buffers (to buf_2 and buf_4), which then overlapped their
  fixed diodes and failed the placement check.
- Kept: the last, with every later legalisation (tree stage, global
  route, ECO) done through a wrapper that frees the fixed cells that
  overlap one another, legalises, fails the stage if any cell on a port
  net has no diode within 15 um, and fixes them again. The tree and
  global-route stages of the trial then passed with the farthest diode at
  7.62 um, and global routing's repair ended at -0.466 ns (run 19:
  -0.458 ns).

Builds
======

Build of commit 1d51738 (``make signoff NUM_CORES=8``, fresh clone, empty
build, from 18:25 UTC on 25 December): the partition's ECO stopped after
its first route with ODB-0373, as antenna repair tried to add a diode to
the dont_touch port net ``scan_in[3]``. The wrapper now lifts the mark
around ``repair_antennas`` (commit 336a3ba), and the check no longer
counts extra diodes on a port net as a fault. The ECO of that build's
routed partition, run again with the fix, inserted 74 diodes in one
round and ended clean.

Build of commit 336a3ba (march run 20, orkney run 48; fresh clone, empty
build, from 19:38 UTC): the ``make signoff`` was given
``SIGNOFF_FLAGS="--release --record"``, which the sign-off command
refuses ("CI and releases compare figures with the record; write it in a
run of your own"), so neither level's sign-off ran within it. The
partition's sign-off was then run by hand with ``--record`` on the same
build. The top's ECO stopped on signal 11 in its third antenna round,
inside ``sta::find_equiv_cells`` on ``sg13g2_a221oi_1``, a cell with no
other size; a session of its own that reads the cell library and calls
it on that cell crashes the same way. The ECO's antenna loop now takes a
gate's larger sizes from the cell LEF by name (commit 04148ba), and the
top's stages from the ECO on were run again with that fix by direct
calls to the flow in the same build folder.

Partition: march run 20
=======================

.. code-block:: text

   FAIL  slack        38 of 39 items passed, 398 s
           fail setup/func/slow_1p08V_125C: -0.89235 ns (at least 0), u_core.u_launch.entry_q[0][1]$_DFFE_PP_/Q to u_core.u_loop.slot_x_q[5][4]$_DFFE_PP_/D; 8 of 15009 endpoints miss, by 6.975 ns in all
   SIGNOFF FAIL march (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed: DRC, LVS, the flow's antenna check, equivalence,
gatesim, crossings, power (52.9 mW), IR (0.05%), coverage (99.83% and
99.66%) and mutants (29 of 30, 18 of 20). Hold is +0.024 ns at the fast
corner (run 19: +0.058 ns). Cell area is 1,078,322 um2 and wire length
2,654,120 um. ``--record`` did not write runs/signoff.csv on the failing
run.

The miss is made in the ECO stage. Its session read +0.227 ns of setup
at the slow corner after repair, and -0.819 ns with 8 endpoints failing
after its reroute, but the stage does not fail on setup, so the build
went on. The failing path runs through 21 ``sg13g2_buf_1`` cells in a row
(``rebuffer34890`` to ``rebuffer34910``). The ECO removes chains of three
or more rebuffer cells before its repair; its own setup repair then
built this one again, 38 cells long from ``rebuffer33852``, which an
ECO session of a copy of the build reads after its repair:

.. code-block:: text

   eco chain 38: rebuffer34910 .. rebuffer33852
   eco rebuffer chains repair: 38 cells

The same partition database from the build of 1d51738, given the ECO
again with the diode fix, gave the same -0.819 ns, so the figure repeats.

Top: orkney run 48
==================

The top was built on march run 20's views, through its ECO stages again
with the ECO fix of 04148ba (22:30 to 23:33 UTC, 8 threads), then signed
off without the release bars (``signoff run signoff/orkney.toml -j 6``)
beside ``make checks NUM_CORES=6``, in the same build folder.

- ECO: antenna nets 84, 10, 9, 2 and 0 by round; in the second round one
  gate was swapped (``fanout17578/A``, ``sg13g2_buf_1`` to ``buf_4``), and
  the third round's nine nets, whose gates have no larger size, took 11
  diodes. The fast hold pass repaired to +0.073 ns after its route; its
  slow-corner guard read 0.805 ns before and 0.216 ns after, above the
  0.02 ns margin.
- Sign-off: ``SIGNOFF FAIL orkney (not signed off): 29 passed; failed:
  levels, record``. Levels fails because the partition's report reads
  FAIL. Record: setup 0.143 ns against 0.806 recorded, excepted
  endpoints 3228 against 3214. Clocks passed all 16 items, so the
  ``sg13g2_buf_4`` split stage cured the typical-corner slew of run 46.
  Setup +0.143 ns (func slow), hold +0.099 ns (fast), cell area
  792,815 um2, wire 2,259,924 um, power 224.3 mW, IR 0.82%, mutants 26 of
  30 and 19 of 20.
- Own checks: tap spread 11 and 4 ps, insertion 4.769 and 2.139 ns, skew
  0.618 and 0.245 ns, hold buffers 9.10% (partition) and 7.55% (top),
  utilization, layers, scan shift and reset all pass. Flat timing fails
  at func slow only, on the partition's own miss (-0.819 ns into
  ``u_march0/u_core.u_loop.slot_x_q[7][4]``).
- Strict antenna check (31 min at 6 threads): 112 markers against 254 on
  run 46, on 12 nets over 200 against 26. No partition input is among
  them: the 21 hop nets of run 46 are gone. Two nets stay over 220, both
  top nets that a partition output drives, whose gate is a hold cell
  that the top's repair put ahead of the top's diode:

  ==================  ===========  =========
  Net                 Worst ratio  Gate
  ==================  ===========  =========
  ``px_data[34]``     308.5        hold21020
  ``px_data[46]``     225.9        hold21067
  ==================  ===========  =========

  The other ten, from 200.0 to 206.3, are ``m_axi_rdata`` inputs at hold
  cells, two SRAM inputs and one register input inside the partition,
  and the staging SRAM's clock. The top needs the partition's cure for
  its own diodes: fixed beside the cells that a partition output drives,
  with those nets kept from repair.

ECO change
==========

The ECO now removes rebuffer chains once more after its setup repair and
repairs setup again without new buffers (flow/eco.tcl). An ECO session
of build 1d51738's routed partition (the same database, given the same
stage) then read:

.. code-block:: text

   eco chain 38: rebuffer34910 .. rebuffer33852
   eco rebuffer chains repair: 38 cells
   eco repaired  slow  setup   0.192 ns  hold   0.178 ns
   eco eco       slow  setup   0.251 ns  hold   0.108 ns
   eco eco       fast  setup   2.301 ns  hold   0.029 ns
   eco eco       endpoints failing setup 0, hold 0

with 37 and 1 antenna nets by round and none after. It was not finished,
signed off or built into a top. Fast hold in that session is +0.029 ns,
against +0.055 ns in run 19's. The stage also fails now when any
corner's setup is negative after its route; that test uses the same
expression that printed -0.819 ns in run 20's ECO, but it has not yet
been seen to fail in a run.
