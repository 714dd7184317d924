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
region of 450 um for the pixel output. The staging SRAMs stand upright
(R90) against the west edge of the core, one above the other and 40 um
apart, with their pin edges facing east into the region's logic, which
fills the 620 um east of them; the AXI4 read pins on the south edge and the
pose and AXI4-Lite pins on the north edge start 20 um east of them. The east region holds the 96-record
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
partitions only TopMetal2 runs, joined to their TopMetal1 pins. Over each
staging SRAM, TopMetal1 straps at a pitch of 18.9 um cross its Metal4
supply pins, which run east to west with the macro turned, and join them
through via stacks.

4 Clock tree
============

4.1 Trunk
---------

The top's clock tree is built by the clock tree script on every run of the
flow, just before the tree builder, from the placed floorplan. The script
finds the ``clk`` port, the four ``march`` instances in order from west to
east, their ``clk`` pins and the south band below them by query, and places
the trunk in the band. Every trunk buffer is an ``sg13g2_buf_16``, and every
segment between two buffers of a level has the same length, at most 500 um.
The levels are listed in the next table, with the lengths of the current
floorplan.

==========  =======================================================  =========  ============
Level       Path                                                     Buffers    Length
==========  =======================================================  =========  ============
Root        beside the ``clk`` pin at the middle of the south edge    1
Stem        root to the centre, below the ``u_march1`` to            1          about 200 um
            ``u_march2`` channel
Level 1     centre to the ``u_march0``/``u_march1`` and              4 a side   1,850.88 um
            ``u_march2``/``u_march3`` channels
Level 2     each level-1 end to the two partition ``clk`` pins       2 a tap    925.44 um
==========  =======================================================  =========  ============

The level-1 ends lie midway between the two pins that they serve and the
centre midway between the level-1 ends, so each level's branches are equal
even though the partitions stand off the die's centre line. Level 1 and
level 2 run in different rows of the band, because the inner level-2
branches retrace level 1. A tap drives its partition's ``clk`` pin alone.

4.2 Branches
------------

The top's own sinks hang on branches below the trunk, which the tree
builder completes with clusters of at most 8 sinks and buffers at most
200 um apart. Each branch starts with a buffer beside its start point, runs
along the band, rises to the middle of its registers, and ends in a head
whose net the tree builder takes as its root. A tap with a branch on it
therefore carries only one buffer input more than the others. The branches
are listed in the next table.

=====================  ===========================  ===============================================
Branch                 Starts at                    Sinks
=====================  ===========================  ===============================================
``clock_chain_west``   tap of ``u_march0``          registers that drive or read ``u_march0``'s
                                                    ``rf_in_*`` and ``px_in_*`` pins
``clock_chain_east``   tap of ``u_march3``          registers that read or drive ``u_march3``'s
                                                    ``px_out_*`` and ``rf_out_*`` pins
``clock_top_west``     root                         the west region's other registers
``clock_top_east``     root                         the east region's other registers
``clock_top_far``      root                         registers placed outside both regions
``clock_gates_west``   root                         the clock pins of the west region's gates
``clock_gates_east``   root                         the clock pins of the east region's gates
``clock_gated``        the ``clk_lite`` clock gate  the register block
``clock_gated_``\ n     each other clock gate        the gate's registers
=====================  ===========================  ===============================================

Synthesis adds a clock gate for each group of 8 or more registers on one
enable, so the top has about 165 gated branches. A gate whose registers lie
at both ends of the strip is split: a copy beside the far registers takes
them over on the same enable. A gate that lies more than 400 um from its
registers moves to them. Gates behind the ``clk_lite`` gate get a tree on
their own outputs.

The chain registers are found from the end partitions' chain pins, through
repeaters and at most one gate of other logic. The clock gates of each
region hang on a branch of their own, ``clock_gates_west`` or
``clock_gates_east``, below which the tree builder builds a tree to the
gates' clock pins, which it takes as sinks. A gate that placement left
outside both regions hangs on the root through a buffer beside it. Where a
gate's output also feeds other logic (the ``clk_lite_out`` port buffer), it
drives one buffer, which feeds that logic and the head of the gated
registers; otherwise it drives the head alone. The tree builder takes a net
with a port buffer on it as already built, so the gated registers need that
head of their own. The staging SRAMs' clock pins join the trunk of the west
branch just ahead of its head, where the branch's delay stages do not reach
them, so that an SRAM is clocked about 1 ns before the registers that
capture its read data (its clock-to-output is 7.0 ns at the slow corner).
The far branch exists only when placement leaves registers in the band, the
channels or the north margin, and the script then warns.

4.3 Balance
-----------

The tree builder balances each net on its own, and a macro's insertion
delay only against registers on the same net, so the script runs it on the
branch heads itself and then balances the branches against the partitions,
at the slow corner with placement parasitics. The clock wires take 1.2 ohm
and 0.12 fF a micron there, calibrated to the routed layout: with the
platform's clock values (2.49 ohm and 0.145 fF) the top's registers read
0.57 ns later on average than with extracted parasitics and the taps
0.30 ns later, so the routed top ran 0.5 to 0.9 ns ahead of the partitions
(orkney run 30); with the calibrated values its register groups read 0.09 ns
later on average (-0.07 to +0.27 ns) and the taps 0.02 ns.

A branch's group is the registers below its head; a clock gate on the
branch stands for the registers behind it, which arrive a gate and a tree
later than its clock pin. The target is the partitions' register arrival,
or the latest group's where that is later, up to 4.5 ns, which leaves the
insertion delay's limit of 5.1 ns room for the spread inside a branch. A
group that arrives later than the target is left as it is and reported. A
partition register counts as its tap's arrival plus the mean arrival of the
partition's registers from its ``clk`` pin, which the session that writes
the partition's slow view writes beside it; the view's own clock tree
paths span the earliest and the latest clock pin, the SRAMs' included.

Delay stages (``sg13g2_buf_2``) ahead of the stem move the four taps and
the chain branches together; the top's own branches hang on the root, ahead
of them. The branch heads are then balanced together, in rounds of timing:
one stage ahead of each group short of the target, then in each round as
many more as its shortfall asks, by the delay that its stages gave it so
far, until no group asks for more. Last, the registers that still lie more
than 0.15 ns ahead of the target, such as those beside the gates on a
gate's output, get stages of their own: ahead of their net's buffer where
they are its only loads, else on a net split from it. The flow's own call
of the tree builder then only reports, because a second call in one
session stops in buffer characterization (CTS-0065).

Inside the partition the tree builder balances each gated net on its own,
which left the registers behind its 160 clock gates from 2.63 to 3.18 ns at
the slow corner (march run 7). After the tree, each gate's registers form a
group, and the registers on no gate another, and every group ahead of the
latest one gets delay stages at its gate's clock pin, or at the leaf
buffers of the free registers, in three rounds of timing
(``flow/march/balance_gates.tcl``).

4.4 Routing layers
------------------

Clock nets keep the signal layers, Metal2 to Metal5, and the trunk runs in
the south band on them. Given TopMetal1 and TopMetal2 for clock nets, the
global router routed all trunks but one on the signal layers anyway and
also took 17 signal nets above Metal5 (orkney run 27), so the clock layers
were brought down to the signal layers' range. The trunk's 18 nets (root,
centre, level 1 and level 2) route at twice the width and spacing of the
default rule: at the default rule every east segment ran 8 to 33 ps slower
than its west twin on the same layer, from its neighbours' coupling, and
the taps spread by 149 ps (orkney run 31); with the rule, by 12 ps (orkney
run 32).

4.5 Tap report
--------------

The tap report times the routed top and the routed partition with their
extracted parasitics, at the slow and the fast corner, in one session for
each level and corner. A partition register's arrival is its tap's arrival
in the top plus its arrival inside the partition from its ``clk`` pin, with
the tap's slew at that pin. The items and limits are listed in the next
table, all from the Orkney-SVR specification.

=================  ======  ==================================================================
Item               Limit   Measured as
=================  ======  ==================================================================
Tap spread         100 ps  latest less earliest arrival at the four ``clk`` pins
Insertion delay    5.1 ns  latest arrival at any flop of either level, from the port
Skew               0.7 ns  latest less earliest arrival over every flop of both levels
=================  ======  ==================================================================

Every arrival is a rising edge as timed for setup, so the derates scale
all of them alike. Skew is taken over all flops rather than between related
pairs, which is the stricter reading. The report ends in ``PASS`` or
``FAIL``. A missing database, parasitics file, constraint file or timing
view, a session that fails and a figure that cannot be read all give
``FAIL``. Timed with placement parasitics instead, for a trial, the report
always ends in ``FAIL``.
