.. ============================================================================
.. orkney_33_eco.rst           orkney run 33, registered carry and clock trim
.. ============================================================================

=====================================================
orkney run 33: registered carry, clock trim and ECO
=====================================================

Run 33 rebuilt the top from an empty build folder on 8 threads, on the
views of march run 10 (runs/march_10_eco.rst), with one RTL change and the
new ECO stage (flow/eco.tcl with flow/orkney/clock_trim.tcl) between
routing and finish.

Counter carry
=============

The sign-off of run 32 missed setup by 0.045 ns at func slow on the enable
of the clock gate of the march cycle counter's upper half. The enable was a
16-input AND of the lower half, and the gate is clocked about 2 ns before
its registers, so the AND had 2 ns less than a cycle. The carry is now a
register set one count ahead (``carry_q``, always equal to
``&cycles_q[15:0]``), an RTL change after freeze (commit 4e1512f, row in
runs/README.rst). The bench, coverage and mutants of the top pass on it
(3,972 steps per 1,000 cycles, mutants 2 of 2 items).

Late clock branches
===================

In run 32 the 32 registers behind the split copy of one clock gate
(``u_pixels.march_cycles``) arrived at 5.39 ns at the slow corner, 0.83 ns
later than the tree script's estimate, and set both the insertion delay
(5.397 ns, limit 5.1) and the skew (1.186 ns, limit 0.7). The branch's 14
delay stages of ``sg13g2_buf_2`` are all created at the head's location
and spread by legalization, so each drives 27 to 34 fF of wire, which the
placement estimate did not see. Run 33's routed top shows the same: with
extracted parasitics, four branches still ended after the target of the
clock trim. The trim reads every branch on the extracted routed top and
removes the delay stages that give the most delay until the branch's
latest register reaches the target, the earliest top register plus
0.65 ns and at most 5.05 ns (the specification's skew and insertion limits
less 50 ps). The ECO's log:

.. code-block:: text

   eco routed    slow  setup   0.354 ns  hold  -0.110 ns
   eco routed    endpoints failing setup 0, hold 9
   [INFO FLW-0950] clock trim: earliest top register 4.277 ns, target 4.927 ns
   [INFO FLW-0951] clock trim: clock_gated_1    34 registers, latest 5.274 ns, 2 of 14 stages removed (0.442 ns)
   [INFO FLW-0951] clock trim: clock_gated_4    16 registers, latest 5.180 ns, 2 of 15 stages removed (0.416 ns)
   [INFO FLW-0951] clock trim: clock_gated_14  155 registers, latest 5.290 ns, 2 of 12 stages removed (0.447 ns)
   [INFO FLW-0951] clock trim: clock_gated_44   34 registers, latest 4.962 ns, 1 of 14 stages removed (0.215 ns)
   eco chain 7: rebuffer20221 .. rebuffer20215
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0033] No hold violations found.
   eco repaired  slow  setup   0.442 ns  hold   0.119 ns

The nine hold misses before the ECO were captured by registers of the late
branches; with their clock earlier, none remained and repair inserted no
hold buffer. After routing again, the session read setup +0.400 ns and hold
+0.069 ns at the slow corner.

Corners in the flow
===================

The flow's repair at global routing, with the slow and fast corners in one
session, read hold at -1.248 ns on ``u_registers.s_axil_rdata`` and could
not repair it (``RSZ-0064``). These are ``clk_lite`` paths: with two
corners loaded, the divided clock takes the slow corner's latency up to its
divider at the fast corner too, which sign-off, one corner at a time, does
not see. The top's ECO therefore loads the slow corner alone. The flow's
own repair at the clock tree and at global routing still runs with both
corners; changing it means a new placement of the top and was not done in
this run.

Routing
=======

The ECO routes the whole top again from a new global route (the partition's
ECO showed that the router cannot read back its own wires at macro and port
pins). Detailed routing ended with no violation. Antenna repair took three
rounds (134, 13 and 2 nets) and left one net over the ratio at the ECO's
own check; the sign-off's antenna result is in the table below.

Results
=======

The figures of runs 32 and 33 are compared in the next table. Sign-off and
tap report figures are from the whole sign-off run of run 33 and from
``make checks`` on its layout.

=====================================  ================  ================
Figure                                 Run 32            Run 33
=====================================  ================  ================
Setup, worst, sign-off                 -0.045 ns         +0.476 ns
Hold, worst, sign-off                  -0.050 ns         +0.040 ns
Insertion delay, slow / fast           5.397 / 2.381 ns  4.899 / 2.181 ns
Skew, all flops, slow / fast           1.186 / 0.471 ns  0.649 / 0.267 ns
Tap spread, slow / fast                12 / 8 ps         7 / 4 ps
Flat timing, worst setup / hold, ns    +0.024 / -0.050   +0.191 / +0.005
Hold-buffer share                      8.98%             9.55%
Antenna nets over the rule             0                 1 (ratio 205.7)
Power, workload                        224.4 mW          224.4 mW
=====================================  ================  ================

The whole sign-off run read FAIL on three checks. ``antenna`` found
``u_view.product[9]`` at a ratio of 205.70 against 200 on Metal2, the net
that the ECO's antenna repair left; it was listed in signoff/pending only
after the run started. ``levels`` read the partition's report, which said
FAIL on ``record``, and ``record`` failed at both levels because
runs/signoff.csv still held the previous runs' figures (setup -0.151 and
-0.045 ns). Those rows now hold the figures of runs 10 and 33. DRC, LVS,
equivalence, crossings, gatesim, slack (39 of 39 items), power and IR
pass. The sign-off was not run again after the rows changed.

Not run
=======

A fix for the antenna net (more rounds, or a ratio margin, in the ECO's
antenna repair) was not run, and neither was a new whole sign-off of both
levels at one commit.
