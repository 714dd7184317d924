.. ============================================================================
.. march_09_balanced.rst       march run 9, registered token sum, gated balance
.. ============================================================================

=========================================================
march run 9: registered token sum and balanced gated tree
=========================================================

Run 9 rebuilt the partition from a clean results folder, synthesis to GDS
and its timing views, on 8 threads in about 50 minutes (commit 2faa8cc,
RTL 4fae058). It answers three misses of run 7.

Pixel hop
=========

Run 7's sign-off missed setup by 0.368 ns on 11 endpoints, all on the path
from the receiver's read pointer through the receiver's 4-entry mux and the
32-bit add of the end token's step count to the east output register,
1.7 mm away (runs/march_07_routed.rst). The add is now registered: a token
leaves one cycle after it reaches the head of the receiver, once a frame
(RTL change after freeze, rtl/march/march_pixel_hop.sv). The sum is taken
from the head and the step count of the cycle before; the head stands while
it is not popped, and the step count cannot move while the token waits,
since a step belongs to a column that is open until its column-end record
has left, and the token needs every column closed and the end queue empty.
A first version also guarded the sum against a step in that cycle; its
mutant (the guard stuck at 1) survived in the mutants run, 25 of 30, under
the limit of 85%, because the guard cannot act by the argument above. It was
removed before landing and the argument stands in the comment. Mutants then
caught 26 of 30 (16 of 20 control), as before.

Gated tree
==========

The tree builder balances each gated net on its own, so the registers
behind the partition's 160 clock gates arrived from 2.63 to 3.18 ns at the
slow corner in run 7, most of the 0.7 ns that the skew across both levels
may take. flow/march/balance_gates.tcl, sourced after the tree and before
repair, delays every gate's branch to the latest group's mean arrival. The
flow's log:

.. code-block:: text

   [INFO FLW-0951] balance_gates.tcl: 160 gated groups, 174 free registers behind 29 leaf buffers
   [INFO FLW-0953] balance_gates.tcl: group means 3.133 to 3.532 ns before, 3.479 to 3.576 ns after, 393 stages (3 in the last round)

Routed and extracted, from the ``clk`` pin with an ideal edge (the views'
sessions, march_clock_CORNER.txt):

==========  =====================  =====================
Corner      Run 7                  Run 9
==========  =====================  =====================
slow        2.405 to 2.961 ns      2.865 to 3.242 ns
            mean 2.647 ns          mean 3.084 ns
fast                               1.315 to 1.495 ns
==========  =====================  =====================

The views' sessions now write those means, which the top balances to; the
view's own clock tree paths span the earliest and latest clock pins, SRAMs
included, and their mean lay 0.12 ns under the registers' mean in run 7.
Hold repair after the tree added 1,102 buffers (6.1% of area); the hold
buffers' share of cell area is 9.09% (limit 10%), against 8.40% in run 7.

Slew
====

Run 7's 9 pins over the 1 ns slew limit, on clock-gate enables and their
drivers, came from repair at global routing with a 20% margin and no repair
after detailed routing. With SLEW_MARGIN = 40 every pin passes.

Results
=======

Sign-off trial on run 9 (``--only parasitics,slack,electrical,clocks``):

.. code-block:: text

   FAIL  electrical   19 of 20 items passed
         fail pending/slew/*: nothing fails under the pending row march:electrical:slew/*: remove the row
   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.15111 ns (at least 0), u_core.u_sample.e4_slot[2]$_DFFE_PN_/Q
         to u_core.u_loop.e5_x[7]$_DFFE_PN_/D; 1 of 15009 endpoints miss, by 0.1511 ns in all
   PASS  clocks       10 of 10 items passed
   figures: period_ns=8.51 setup_slack_ns=-0.15111 hold_slack_ns=0.061281

The slew row was removed. The one setup miss is a chain of 22 single-fanout
``rebuffer`` cells, 3.1 ns in all, that repair at global routing strung on
the path from the sample unit to the march loop; without the chain the path
has about 3 ns to spare. The fix is an ECO on the routed database that
removes the chain and routes the joined net again; it is not written yet.
The scan shift simulation through the partition's 4 chains passes on this
run (``scripts/scan_shift.sh march``), now that its chain list and netlist
come from one run.

The whole sign-off run on run 9 (``signoff run signoff/march.toml
--record``, recorded in runs/signoff.csv) reads:

.. code-block:: text

   OPEN  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.15111 ns (at least 0), u_core.u_sample.e4_slot[2]$_DFFE_PN_/Q
         to u_core.u_loop.e5_x[7]$_DFFE_PN_/D; 1 of 15009 endpoints miss
   figures: synth_cells=45848 cell_area_um2=1.078e+06 power_mw=52.922 setup_slack_ns=-0.15111 hold_slack_ns=0.061281
   SIGNOFF OPEN march (not signed off): 27 passed; open: slack

Every other check passed, DRC, LVS, equivalence, RTL match, gatesim,
coverage, mutants (26 of 30, 16 of 20 control), antennas, grid and
crossings among them. Static IR drop 0.048% (0.57 mV) with ideal supplies
at its TopMetal1 pins; clock latency 3.17 ns and skew 0.37 ns (0.53 ns in
run 7) by the sign-off's clocks check.

===============================  ===============  ===============
Figure                           Run 7            Run 9
===============================  ===============  ===============
Worst setup, slow, func          -0.368 ns (11)   -0.151 ns (1)
Worst hold                       +0.023 ns        +0.061 ns
Slew misses                      9 pins           none
Register arrival spread, slow    0.56 ns          0.38 ns
Hold-buffer share                8.40%            9.09%
===============================  ===============  ===============
