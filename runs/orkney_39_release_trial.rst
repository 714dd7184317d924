.. ============================================================================
.. orkney_39_release_trial.rst  march run 12 and orkney run 39, a release trial
.. ============================================================================

==============================================================
march run 12 and orkney run 39: the first release of the trunk
==============================================================

Runs 12 and 39 are one ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``
in a fresh clone with an empty build folder, started at commit 092ed48 at
07:56 UTC on 24 December and ended at 12:33 UTC (4 h 37 min). They are the
first whole build with the trunk routed on TopMetal1 and TopMetal2, the
6 um TopMetal2 straps fed at their ends, the tie cells beside their macro
pins and the ECO's antenna rounds. The clone was moved on to commit b42f523
at 09:10 UTC, while the partition's ECO ran. That commit changes only the
number of antenna rounds of the ECO stage, from five to ten; the
partition's ECO had read the old file and needed two rounds, the top's ECO
read the new file and needed six. No other input of either level differs
between the two commits.

Sign-off
========

.. code-block:: text

   SIGNOFF PASS march: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL orkney (not signed off): 29 passed; failed: drc, record; not applicable: frozen, rebuilt, faults

The partition's figures equal those of march run 11 (Release 1.0). The
top failed two checks:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2371 s
           fail rule/TM2.bR: 4 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is wider than 2.5 µm and the parallel run is more than 50.0 µm is 5.0 um' at (5229.37, 27.67) in orkney, (4302.68, 27.67) in orkney, (3009.07, 27.67) in orkney and 1 more
   FAIL  record       14 of 16 items passed, 0 s
           fail excepted_endpoints: 3226, recorded as 3222 (within 0.02)
           fail wire_length_um: 2.3762e+06, recorded as 2.5541e+06 (within 5.11e+04)

The project's checks failed on two items:

.. code-block:: text

   worst hold, whole design                -0.024  u_staging.capture_q[39]$_DFF_P_/Q -> u_staging.u_output.entries_q[1][39]$_DFFE_PP_/D  FAIL
   FAIL  flat timing func fast, items below slack 0: 1
   FAIL  flat timing shift fast, items below slack 0: 1
   FAIL  hold-buffer share of orkney 10.10%, over the limit of 10%

Scan shift, reset X-propagation, the clock tree report, flat timing at the
slow corner, the partition's hold-buffer share (9.10%), utilization and
channels, and the layers check passed. The layers check read 18 trunk
nets with 96.1% of their 8,207 um of wire on TopMetal1 or TopMetal2, no
signal net above Metal5 and none over a partition.

TM2.bR
======

The DRC report (back.lyrdb) holds four edge pairs. Three pair the first
VSS strap, 20.34 to 26.34 um, with trunk wires whose lower edge lies at
29.00 um, over 102 to 187 um of ``clock_east_1``, ``clock_root`` and
``clock_west_4``. The kit's LEF gives TopMetal2 a spacing table with 5.0 um
for a width of 5 um and more over a parallel run of 50 um, but the
detailed router holds a net with a non-default rule (the trunk's) to the
rule's spacing, which for TopMetal2 is the layer's 2.0 um; sign-off's own
note says the same of its router check. The fourth pairs the short VDD
strap that the channel repair adds over the partitions (1652.5 to
1655.5 um, 3 um wide) with the last VSS strap at 1660.34 um: 4.84 um.

Fix, in commit c8837a8:

- While the trunk is routed, ``close_top_metals`` (trunk_route.tcl) also
  edges every TopMetal2 strap wider than 2.5 um with obstructions 3.0 um
  deep on both long sides (168 of them), so that the router's 2.0 um from
  an obstruction is 5.0 um from the strap. Between two straps 14 um apart
  this leaves one track, at 34 um plus a multiple of 20 um from the die
  edge, which is the track that most trunk wires of run 39 already used
  (13 of 20 horizontal TopMetal2 segments).
- The TopMetal2 grid offset is 13 um instead of 12 um. A scratch pdngen on
  the floorplan of run 39 puts the short VDD strap at 1652.5 um whatever the
  offset; at 13 um it lies 5.84 um from the VDD strap below and 5.16 um from
  the VSS strap above. The feed points in signoff/orkney_power.toml were
  written again from that grid (every strap 1 um higher).

Record
======

The top's wire length fell by 7.0%, since the trunk left Metal3 for the
top metals at the layer's own width, and the exceptions cover four more
endpoints. Both follow from the changes since Release 1.0, so the
figures were recorded again from run 39 (``--only routing,exceptions
--record`` and ``--only slack,power,size --record`` on its build).

Hold-buffer share of the top
============================

The top holds 5,056 hold buffers (82,472 um2 of 816,564 um2), against
4,750 in Release 1.0. Following each chain of hold buffers to the pin that
it ends on and back to where it starts sorts them as follows (6_final.odb
of run 39):

====================================================  ========
Chains ending on, or starting from                    Buffers
====================================================  ========
Scan inputs (SCD), ``u_pixels``                         1,350
Scan inputs (SCD), other units                            497
AXI4-Lite ports, ``u_registers`` or ``clk_lite`` nets   1,236
Other input ports                                         454
Other output ports                                          3
Other functional paths                                  1,516
====================================================  ========

The AXI4-Lite group is over-repaired. On ``s_axil_wdata[0]`` to
``u_registers.w_data_q[0]`` the top's netlist holds ten hold buffers, and
OpenSTA with the fast corner alone and the extracted parasitics of run 39
reads +1.90 ns of hold slack; three buffers would meet it. The same
netlist and parasitics timed with both corners loaded read +0.45 ns at the
fast corner, because the capture clock then reaches the clock gate of
``clk_lite`` at 2.48 ns instead of 1.17 ns: with two corners loaded the
generated clock takes the slow corner's delays up to its source pin. The
tree stage's repair, which loads both corners, began at -2.916 ns on that
endpoint and inserted the chain. The Makefile already gives this reason
for the ECO's single corner; the tree stage and global routing still load
two.

A scratch run of the tree stage on the placement of run 39 with the slow
corner alone found 488 hold misses and met them with 561 buffers; with the
fast corner alone the repair began at -2.659 ns on the same endpoint and
stopped at the buffer limit (RSZ-0060) after 7,801 buffers, so the fast
corner alone at that stage is no remedy either. Not done in this run: a
tree stage and global routing that repair hold on the slow corner only,
with a separate fast-corner hold pass after the ECO's clock trim.

Flat hold at the fast corner
============================

The worst path is a direct Q to D hop inside ``u_staging``: the launching
flop hangs on the ungated branch ``clock_top_west`` (1.79 ns at the fast
corner), the capturing one behind a clock gate on ``clock_gates_west``
(2.06 ns). Sign-off reads +0.025 ns on it at the fast corner, +0.085 ns at
typical and +0.192 ns at slow; flat timing reads -0.024 ns on the flow's
own extraction. The ECO repairs hold on the slow corner alone with 40 ps
of margin, after its clock trim, so nothing in the flow looks at the fast
corner once the trim has moved the gated branches. The fix is the same
fast-corner hold pass after the trim; it was not made in this run.

Clock tree report
=================

.. code-block:: text

   tap_spread_ns (slow)        0.011      0.100     pass
   insertion_ns (slow)         4.978      5.100     pass
   skew_ns (slow)              0.700      0.700     pass
   tap_spread_ns (fast)        0.004      0.100     pass
   insertion_ns (fast)         2.224      5.100     pass
   skew_ns (fast)              0.304      0.700     pass

Skew at the slow corner meets its limit with no margin (top registers
4.286 to 4.978 ns, partition registers from 4.279 ns), against the aim of
50 ps; insertion keeps 122 ps.

Figures
=======

=================================  ================  ================
Figure                             orkney run 35     orkney run 39
=================================  ================  ================
Setup slack (sign-off, slow)       +0.476 ns         +0.311 ns
Hold slack (sign-off, fast)        +0.040 ns         +0.025 ns
Flat hold, fast                    +0.005 ns         -0.024 ns
IR drop VDD, fed at strap ends     1.121% (run 38)   0.818%
IR drop VSS, fed at strap ends     1.084% (run 38)   0.789%
Wire length                        2.5541e+06 um     2.3762e+06 um
Hold-buffer share                  9.55%             10.10%
Trunk wire on the top metals       0% (Metal3)       96.1%
TM2.bR errors                      0                 4
=================================  ================  ================
