.. ============================================================================
.. integration.rst             Orkney-SVR partition integration notes
.. ============================================================================

===============================
Orkney-SVR integration notes
===============================

1 Partition in its contexts
===========================

The ``march`` partition is hardened once and placed four times, as
``u_march0`` to ``u_march3`` from west to east, all R0. One constraint set
serves all four placements. Every chain signal that crosses a partition edge
leaves a flop and is captured by a flop, so a hop between partitions is a
flop-to-flop path across a channel of at most 40 um (Orkney-SVR
specification, section 7). The figures below are estimates until the
partition and the top are timed flat with extracted parasitics.

2 Port budgets
==============

2.1 Hold window of a hop
------------------------

Each hop launches from one partition's clock tap and captures at the next.
The worst hop is from ``u_march1`` to ``u_march2``, which share only the
stem of the clock tree (Orkney-SVR specification, section 9). The hold
window that its data path must cover is built up in the next table.

=====================================================  ==========  ===========================================
Term                                                   Value       Derivation
=====================================================  ==========  ===========================================
Unshared clock path on each side                       2.5 ns      level-1 and level-2 branch, partition tree
OCV, early launch and late capture                     0.25 ns     5% of 2.5 ns on each side
Tap spread                                             0.10 ns     the specification's limit
Hold uncertainty                                       0.05 ns     the specification's limit
Allowance for a longer branch                          0.05 ns     0.5 ns more branch on each side at 5%
Hold window                                            0.45 ns     sum of the four rows above
=====================================================  ==========  ===========================================

2.2 Hold budget
---------------

The window is shared between the two sides of a hop. The sender holds its
output at least 0.35 ns past its mean clock arrival, and the receiver's input
path adds the other 0.10 ns beyond its flop's hold time. Each partition's
hold check already adds the 0.05 ns hold uncertainty, so the minimum delays
in the next table are the shares less 0.05 ns.

=======================  ===============  ==========  =====================================================
Constraint               Ports            Value       Derivation
=======================  ===============  ==========  =====================================================
Output delay, minimum    chain outputs    -0.30 ns    sender's share of 0.35 ns less 0.05 ns uncertainty
Input delay, minimum     chain inputs     -0.05 ns    receiver's share of 0.10 ns less 0.05 ns uncertainty
=======================  ===============  ==========  =====================================================

With both checks met, a hop's data path is at least 0.35 ns plus the
receiver's hold time plus 0.10 ns, which covers the 0.45 ns window.

2.3 Setup budget
----------------

At the slow corner the same clock terms act against setup. OCV and tap
spread take 0.35 ns and setup uncertainty 0.25 ns of the 8.51 ns period,
which leaves 7.91 ns for the launching flop, both partitions' port paths,
the channel wire and the capturing flop's setup time. A channel of 40 um
with its driver takes at most 0.10 ns. The maximum delays in the next table
leave 8.51 - 0.25 - 4.40 = 3.86 ns inside each partition, and the two sides
with the wire come to 7.82 ns, within the 7.91 ns by 0.09 ns.

=======================  ===============  ==========  =====================================================
Constraint               Ports            Value       Derivation
=======================  ===============  ==========  =====================================================
Input delay, maximum     chain inputs     4.40 ns     sender's 3.86 ns, wire 0.10 ns, 0.35 ns clock terms,
                                                      rounded up
Output delay, maximum    chain outputs    4.40 ns     receiver's 3.86 ns, wire and clock terms alike
=======================  ===============  ==========  =====================================================

All budgets count from the mean clock arrival at the partition's registers.
The chain inputs are ``rf_in_valid``, ``rf_in_kind``, ``rf_in_data``,
``rf_out_ready``, ``px_in_valid``, ``px_in_kind``, ``px_in_tag``,
``px_in_data`` and ``px_out_ready``. The chain outputs are the other
``rf_`` and ``px_`` ports. The test inputs (``scan_en``, ``test_mode``,
``chain_last``, ``scan_in``) and ``scan_out`` take the chain budgets, since
they come from the top's own pins and ties along the south band.

2.4 Reset
---------

``rst_n`` is asserted asynchronously and its release is retimed by two flops
in the partition (Orkney-SVR specification, section 9). It is bounded by a
maximum delay of 6.0 ns without clock latency and has no hold check. With
``test_mode`` high it reaches every flop's reset pin, which sets the bound.

3 Floorplan
===========

3.1 Partition outline
---------------------

The partition's outline is computed by the floorplan script from its
synthesized netlist on every run. The area counts every cell except the
synthesis buffers, which the floorplan removes, with a tie cell for every
tied pin and each flop at its scan twin's area, since scan is inserted
later. At 52% utilization that area sets the core. The width and height are
chosen together so that four partitions in a row, with the top's regions,
make a strip of 5:1, and two banks with their 60 um gap set the least
width. The figures of the synthesis behind march run 5 (Orkney-SVR runs)
are listed in the next table. They move with the RTL.

============================  ========================  ============================================
Figure                        Value                     Derivation
============================  ========================  ============================================
Cells, without buffers        793,579 um2               synthesized netlist, ties counted per pin
Scan allowance                102,724 um2               each flop at its scan twin's area
Banks                         602,601 um2               four 685.49 x 219.77 um SRAMs
Core                          1,810.56 x 1,595.16 um    the sum at 52%, strip of 5:1
Die                           1,815.36 x 1,602.72 um    core with 2.4 um and 3.78 um margins
============================  ========================  ============================================

The cell area is about twice the plan's estimate of 0.36 to 0.47 mm2, so
the partition is 1.82 mm wide rather than 1.45 mm, and the strip grows to
match. The two north banks stand R0 and the two south banks MX, each pair in
the middle of its edge with a 60 um gap, so that all pins face the band.
The chain pins stand at the middle of the band, each input at exactly the
height of its output twin, and the clock, reset and test pins in the south
gap.

3.2 Top outline
---------------

The top holds, from west to east, a region of 850 um for its own logic and
the two staging SRAMs, the four partitions with channels of 40 um, and a
region of 450 um for the pixel output. The east region holds the 96-record
queue (about 0.28 mm2 of cells) and the pixel output's other logic, about
0.33 mm2, which is 43% of its 450 um by 1,700 um. A south band of 60 um below the
partitions carries the clock, reset and scan wiring, and a margin of 20 um
lies above them. With a 10 um margin all round, the die is about 8,780 um
by 1,720 um, a strip of 5.1:1, against the plan's 7.0 to
7.5 mm by 1.40 to 1.50 mm. The band and the north margin take only repeaters, and the
channels take no cell.

3.3 Power grid
--------------

The partition's grid has Metal1 rails and TopMetal1 straps, which are its
supply pins, with Metal5 straps across each bank's Metal4 supply pins. The
top's own regions have Metal1 rails, TopMetal1 and TopMetal2. Over the
partitions only TopMetal2 runs, joined to their TopMetal1 pins.
