.. ============================================================================
.. integration.rst             Orkney-SVR integration notes for the chip
.. ============================================================================

===============================
Orkney-SVR integration notes
===============================

1 Block in the chip
===================

Orkney-SVR is delivered as one hard block, ``orkney``, a strip of
8,394.56 x 1,683.20 um (orkney run 51) that lies between the memory fabric
to the south and the symbology generator to the north. It contains its own
logic, two staging SRAMs and the hardened ``march`` partition, placed four
times as ``u_march0`` to ``u_march3`` from west to east, all R0. The chip
sees only the block's pins, its TopMetal2 supply straps and its outline,
which is obstructed on every layer that the block uses, so no chip wire may
cross the block.

One constraint set serves all four placements of the partition. Every chain
signal that crosses a partition edge leaves a flop and is captured by a flop
(Orkney-SVR specification, section 7), so a hop between partitions is a
flop-to-flop path across a channel of 39.84 um, under the specification's
limit of 40 um. Flat timing of the top and the four partitions with
extracted parasitics meets setup and hold on all 18 hops, in both modes at
both corners (orkney run 53). The least hop slack is 2.838 ns for setup, at
the slow corner on the pixel chain from ``u_march3`` into the top, and
0.360 ns for hold, at the fast corner on the refill chain from the top into
``u_march0``.

The block is signed off as Release 1.2 (commit 6b9921c), whose runs are
march run 23 for the partition and orkney run 53 for the top, made by one
``make signoff`` with the release bars from an empty build folder. Both
levels gave SIGNOFF PASS, and every one of the project's own checks passed
(section 8). The clock trunk runs on TopMetal1
and TopMetal2 (section 5.6). The figures here carry the run that made them.
Floorplan figures that did not change since Release 1.0 carry its runs
(march run 11 and orkney run 35).

2 Port budgets
==============

2.1 Reference
-------------

Every budget of either level counts from the mean clock arrival at that
level's own registers, taken midway between the early and the late arrival.
A partition's own tree, with its OCV, therefore lies inside the
partition's own checks, and only the top's part of the clock path lies
between the registers of two partitions. The AXI4-Lite port is the one
exception. Its budget counts from the edge at the ``clk_lite_out`` pin.

At the top, the registers are the top's own, because each partition is a
macro there. The top's flow, its sign-off, the flat timing check and the
hand-off constraints all use this reference. The hand-off SDC resolves it
to the ``-reference_pin`` of the top register nearest that mean at every
corner, which ``LEVEL_port_budgets.txt`` names with its clock arrival. The
mean over every register of both levels lies earlier (1.855 against
1.935 ns at the fast corner in Release 1.1), because the partitions'
registers, five in six of the total, arrive earlier on average than the
top's. A chip that took that mean would read the top's input hold about
80 ps worse.

2.2 Hold window of a hop
------------------------

Each hop launches from one partition's clock tap and captures at the next.
The worst hop is from ``u_march1`` to ``u_march2``, which share only the
root, its delay stages and the stem of the tree (section 5.3). The clock
terms that the hop's data path must cover are built up in the next table.

=====================================================  ==========  ===========================================
Term                                                   Value       Derivation
=====================================================  ==========  ===========================================
Unshared top branch on each side                       1.18 ns     latest tap arrival at the slow corner,
                                                                   root and stem included (orkney run 44)
OCV, early launch and late capture                     0.12 ns     5% of 1.18 ns on each side
Tap spread                                             0.10 ns     the specification's limit
                                                                   (10 ps measured, orkney run 44)
Hold uncertainty                                       0.05 ns     the specification's
Hold window                                            0.27 ns     sum of the three rows above
=====================================================  ==========  ===========================================

The plan sized this window at 0.45 ns, with 2.5 ns of unshared clock path
on each side that included the partition's own tree. That tree measures
3.08 ns at the slow corner (march run 11) but is covered by each
partition's own checks (section 2.1), so the budgets below were kept at
the plan's size.

2.3 Hold budget
---------------

The budget is shared between the two sides of a hop. The sender holds its
output at least 0.35 ns past its mean clock arrival, and the receiver's input
path adds 0.10 ns beyond its flop's hold time. Each partition's hold check
already adds the 0.05 ns hold uncertainty, so the minimum delays in the next
table are the shares less 0.05 ns.

=======================  ===============  ==========  =====================================================
Constraint               Ports            Value       Derivation
=======================  ===============  ==========  =====================================================
Output delay, minimum    chain outputs    -0.30 ns    sender's share of 0.35 ns less 0.05 ns uncertainty
Input delay, minimum     chain inputs     -0.05 ns    receiver's share of 0.10 ns less 0.05 ns uncertainty
=======================  ===============  ==========  =====================================================

With both checks met, a hop's data path covers 0.45 ns beyond the
receiver's hold time and late clock, which is 0.18 ns more than the
0.27 ns window of section 2.2.

2.4 Setup budget
----------------

The maximum delays in the next table leave 8.51 - 0.25 - 4.40 = 3.86 ns
inside each partition, from the mean clock arrival to a chain output or
from a chain input to the capturing flop's setup. A hop then takes
2 x 3.86 ns, a channel wire of at most 0.10 ns with its driver, the clock
terms of section 2.2 at the slow corner (0.12 ns of OCV and 0.10 ns of tap
spread) and 0.25 ns of setup uncertainty. That is 8.29 ns of the 8.51 ns
period, with 0.22 ns to spare.

=======================  ===============  ==========  =====================================================
Constraint               Ports            Value       Derivation
=======================  ===============  ==========  =====================================================
Input delay, maximum     chain inputs     4.40 ns     sender's 3.86 ns, wire 0.10 ns and clock terms
                                                      0.22 ns, rounded up
Output delay, maximum    chain outputs    4.40 ns     receiver's 3.86 ns, wire and clock terms alike
=======================  ===============  ==========  =====================================================

The chain inputs are ``rf_in_valid``, ``rf_in_kind``, ``rf_in_data``,
``rf_out_ready``, ``px_in_valid``, ``px_in_kind``, ``px_in_tag``,
``px_in_data`` and ``px_out_ready``. The chain outputs are the other
``rf_`` and ``px_`` ports. The test inputs (``scan_en``, ``test_mode``,
``chain_last``, ``scan_in``) and ``scan_out`` take the chain budgets, since
they come from the top's own pins and ties along the south band. Every input
is driven by an ``sg13g2_buf_4`` and every output loaded with 20 fF.

2.5 Partition reset
-------------------

``rst_n`` is asserted asynchronously and its release is retimed by two flops
in the partition (Orkney-SVR interface, section 6.1). It is bounded by a
maximum delay of 6.0 ns without clock latency and has no hold check. With
``test_mode`` high it reaches every flop's reset pin, which sets the bound.

2.6 Top budgets
---------------

The top's budgets are the specification's external delays. The next table
gives each with the time left inside the block, which is the period less the
setup uncertainty of 0.25 ns and the budget. Every input is driven by an
``sg13g2_buf_4``, every output is loaded with 20 fF, and the transition
limit is 1.0 ns.

====================  ===============================  ==================  =========  =========  =========
Interface             Ports                            Reference           Maximum    Minimum    Inside
====================  ===============================  ==================  =========  =========  =========
AXI4 read             ``m_axi_*``                      ``clk`` mean        3.8 ns     0.0 ns     4.46 ns
Compositor stream     ``pix_*``                        ``clk`` mean        3.4 ns     0.0 ns     4.86 ns
Head pose             ``pose_*``                       ``clk`` mean        4.3 ns     0.0 ns     3.96 ns
AXI4-Lite             ``s_axil_*``, ``irq``            ``clk_lite_out``    8.5 ns     0.0 ns     8.27 ns
                                                       pin edge
Test                  ``scan_en``, ``test_mode``,      ``clk`` mean        3.8 ns     0.0 ns     35.95 ns
                      ``scan_in``, ``scan_out``
Resets                ``rst_n``, ``lite_rst_n``        none                10.0 ns    no check
====================  ===============================  ==================  =========  =========  =========

The AXI4-Lite figure counts against the 17.02 ns period of ``clk_lite``. The test
pins are timed in shift mode at 40 ns. In functional mode ``scan_en`` and
``test_mode`` are held low and the scan inputs and outputs are false paths. The
reset bound covers the path to every flop's reset pin with ``test_mode``
high, which crosses the strip to the east region in about 7 ns at the slow
corner.

A minimum of 0.0 ns means that the chip must not change an input before the
block's mean clock arrival, and that it must not need an output held past
it. The chip registers on each port must therefore be clocked at that
arrival (section 5.2).

3 Floorplan
===========

3.1 Placements
--------------

The block's outline and the objects in it are listed in the next table, in
die coordinates. They were read from the floorplan of orkney run 51.

=====================  ========  ============================  ============================
Object                 Turn      x (um)                        y (um)
=====================  ========  ============================  ============================
Die                              0 to 8,394.56                 0 to 1,683.20
Core                             10.08 to 8,384.16             11.34 to 1,670.76
Staging SRAM, lower    R90       10.08 to 229.85               11.34 to 696.83
Staging SRAM, upper    R90       10.08 to 229.85               733.32 to 1,418.81
``u_march0``           R0        860.16 to 2,598.72            71.82 to 1,651.86
``u_march1``           R0        2,638.56 to 4,377.12          71.82 to 1,651.86
``u_march2``           R0        4,416.96 to 6,155.52          71.82 to 1,651.86
``u_march3``           R0        6,195.36 to 7,933.92          71.82 to 1,651.86
=====================  ========  ============================  ============================

The west region (the core's first 850.08 um) holds the top's own logic and
the staging SRAMs. The east region (the last 450.24 um) holds the pixel
output. The south band below the partitions is 60.48 um tall and the north
margin above them 18.90 um.

3.2 Top pins
------------

All of the top's pins are on Metal2, 0.3 um wide and 0.8 um deep, at the
die edge. Within each group the pins stand in name order, bits counted up,
from west to east. The next table gives the groups, read from the pin
placement of orkney run 35.

==========================================================  ======  =====================  =========  ======
Ports                                                       Edge    x (um)                 Pitch      Count
==========================================================  ======  =====================  =========  ======
``m_axi_ar*``, then ``m_axi_r*``                            south   250.1 to 584.2         1.92 um    175
``clk_lite_out``, ``lite_rst_n``, ``irq``, then             north   250.1 to 820.3         2.88 um    199
``s_axil_*``, then ``pose_*``
``pix_*``                                                   north   8,182.1 to 8,345.3     1.92 um    86
``clk``, ``rst_n``, ``scan_en``, ``test_mode``,             south   4,128.0 to 4,251.8     2.88 um    44
``scan_in``, then ``scan_out``, bits 0 to 19
==========================================================  ======  =====================  =========  ======

The AXI4 read, AXI4-Lite and pose pins start 20 um east of the staging
SRAMs. ``clk`` stands at x = 4,188.48 um, and the other pins of its group
stand alternately east and west of it in the order listed, 2.88 um apart.
The exact positions are those of the block's LEF.

3.3 Partition pins
------------------

The partition's chain pins are on Metal3, 0.8 um deep and 0.3 um wide, and
its clock, reset and test pins on Metal2. Each chain input on the west edge
stands at exactly the height of its output twin on the east edge, so
adjacent partitions join by straight wires across the channel. The next
table gives the groups in the partition's own coordinates, read from the
abstract of march run 11.

=================================================  ======  =========================  =========  ======
Ports                                              Edge    Position (um)              Pitch      Count
=================================================  ======  =========================  =========  ======
``rf_in_*``, then ``px_in_*``                      west    y 658.14 to 918.54         1.68 um    156
``rf_out_*``, then ``px_out_*``                    east    y 658.14 to 918.54         1.68 um    156
``clk``, ``rst_n``, ``scan_en``, ``test_mode``,    south   x 850.08 to 884.64         2.88 um    13
``chain_last``, ``scan_in``, ``scan_out``
=================================================  ======  =========================  =========  ======

On each edge the fields follow from south to north as ``valid``, ``ready``,
``kind``, ``tag`` and ``data``, refill chain first. ``clk`` stands at
x = 867.36 um, with the other pins alternately east and west of it. In the
top the chain pins lie at y = 729.96 to 990.36 um and the ``clk`` pins at
x = 1,727.52, 3,501.60, 5,275.68 and 7,049.76 um.

3.4 Keep-outs and routing blockages
-----------------------------------

The next table lists the keep-outs and blockages of both levels. A hard
keep-out takes no cell, and a soft one takes only the buffers that repair
adds on nets between the top's west and east regions.

===============  ===================================================  ===========  =========================================
Level            Area                                                 Kind         Reason
===============  ===================================================  ===========  =========================================
Top              each channel between partitions, full height         hard         channels stay plain
Top              south band under the partitions                      soft         clock trunk, reset and scan wiring
Top              north margin above the partitions                    soft         grid ring
Top, partition   10 um around every macro                             hard         macro halo
Partition        10 um strip in front of each bank row's pin edge     hard         keeps the pin mouths clear
Partition        60 um gap between the two banks of each row          hard         logic there would be cut off from the band
===============  ===================================================  ===========  =========================================

Signal and clock nets of both levels route on Metal2 to Metal5. The
partition's LEF obstructs its whole outline on every layer it uses, Metal1
to TopMetal1, so the top routes nothing over a partition but its TopMetal2
grid. The block's own LEF is obstructed in the same way over the whole
outline.

3.5 Antennas at the partition's edge
------------------------------------

A top wire that ends on a partition pin joins a gate or a driver inside
the partition, which the top's router sees only through the partition's
LEF. Every signal input of the partition therefore has an
``sg13g2_antennanp`` diode beside each cell that it drives, placed by the
partition's flow after setup repair at placement. Each such diode and its
cell are fixed there, and the input's net is marked dont_touch, so that no
later repair puts another gate on it; a stage that resizes one of those
cells legalises the pair again and fails if a diode ends more than 15 um
from its cell (flow/march/input_diodes.tcl). The top's nets from a
partition output stay open to repair, because the hops' hold cells can
only go on them. Every legalisation of the top from the tree stage on,
the ECO passes included, therefore first places a diode beside each top
gate on such a net that has none within 40 um, at most three times a
gate, reports a gate whose nearest diode stands farther, and fails the
stage if a gate has no diode of its net (flow/orkney/input_diodes.tcl).
The LEF of
each level carries, on every signal and clock pin, the gate area of the
cell inputs on the pin's net (``ANTENNAGATEAREA``), the diffusion of its
drivers and diodes (``ANTENNADIFFAREA``) and the level's own wire on each
layer (``ANTENNAPARTIALMETALAREA``), taken from the routed database, so a
router above either level can protect its nets by the kit's rules. The
merged layout of the top is checked with a copy of the kit's antenna deck
in which a diode counts on a layer only where that layer or a lower one
joins it (``make antenna-check``; its result for the release build is in
the release record).

The SRAM's abstract gives each input an inner Metal2 wire that is already
joined to its gate, with a ratio of 3.2 to 82.4 (``ANTENNAMAXAREACAR``).
The router's antenna check leaves that wire out and the strict deck counts
it, so both levels are placed and routed with a copy of the abstract,
written into the build by flow/sram_lef.py, in which each input's gate
area is scaled by (200 - r) / 200 for its inner ratio r and by a further
0.95. The router's repair then puts a diode on every SRAM net that the
deck would find over about 190.

3.6 Partition outline
---------------------

The partition's outline is computed by the floorplan script from its
synthesized netlist on every run. The area counts every cell except the
synthesis buffers, which the floorplan removes, with a tie cell for every
tied pin and each flop at its scan twin's area, since scan is inserted
later. At 52% utilization that area sets the core. The width and height are
chosen together so that four partitions in a row, with the top's regions,
make a strip of 5:1, and two banks with their 60 um gap set the least
width. The next table gives the figures of the floorplan of march run 22,
from its synthesis of 46,365 cells.

============================  ========================  ============================================
Figure                        Value                     Derivation
============================  ========================  ============================================
Cells, without buffers        706,956 um2               synthesized netlist, ties counted per pin
Scan allowance                106,614 um2               each flop at its scan twin's area
Banks                         602,601 um2               four 685.49 x 219.77 um SRAMs
Core                          1,733.76 x 1,572.48 um    the sum at 51.9%, strip of 5:1
Die                           1,738.56 x 1,580.04 um    core with 2.4 um and 3.78 um margins
============================  ========================  ============================================

The cell area is about twice the plan's estimate of 0.36 to 0.47 mm2, so
the partition is 1.73 mm wide rather than 1.45 mm, and the strip grows to
match (Orkney-SVR specification, section 12). The two north banks stand R0
and the two south banks MX, each pair in the middle of its edge with a
60 um gap, so that all pins face the band.

3.7 Top outline
---------------

The top holds, from west to east, a region of 850 um for its own logic and
the two staging SRAMs, the four partitions with channels of 39.84 um, and a
region of 450 um for the pixel output. The staging SRAMs stand upright
(R90) against the west edge of the core, one above the other and 36.49 um
apart, with their pin edges facing east into the region's logic, which
fills the 620 um east of them. The east region holds the 96-record queue
(about 0.28 mm2 of cells) and the pixel output's other logic, about
0.33 mm2, which is 44% of its 450 um by 1,656 um. A south band of 60 um
below the partitions carries the clock, reset and scan wiring, and a margin
of about 20 um lies above them. With a 10 um margin all round, the die is
8,394.56 x 1,683.20 um, a strip of 4.99:1, against the plan's 7.0 to 7.5 mm
by 1.40 to 1.50 mm.

4 Power
=======

4.1 Grid
--------

The chip connects to the block's VDD and VSS straps on TopMetal2, which are
its only supply pins. The grid of each level is listed in the next table.
Pitches are those of one VDD and VSS pair, and the two nets alternate at
half the pitch.

=========  ==========  ==========  ========  ========  ==============================================
Level      Layer       Direction   Width     Pitch     Extent and use
=========  ==========  ==========  ========  ========  ==============================================
Top        TopMetal2   horizontal  6.00 um   40.00 um  whole core width, the block's supply pins
Top        TopMetal1   vertical    2.20 um   37.80 um  the top's own regions
Top        TopMetal1   vertical    2.20 um   18.90 um  over each staging SRAM, across its Metal4 pins
Top        Metal1      horizontal  0.44 um   7.56 um   rails of the top's own rows
Partition  TopMetal1   vertical    2.20 um   37.80 um  whole height, the partition's supply pins
Partition  Metal5      horizontal  2.00 um   12.00 um  over each bank only, across its Metal4 pins
Partition  Metal1      horizontal  0.44 um   7.56 um   rails
=========  ==========  ==========  ========  ========  ==============================================

The top's TopMetal2 straps run from x = 10.08 to 8,384.16 um, the edges of
the core, 10.08 um inside the die on either side. The first VSS strap spans
y = 25.12 to 31.12 um and the last 1,665.12 to 1,671.12 um, 42 VSS and
41 VDD straps across the core (orkney run 51). The grid's channel repair
adds one short VDD strap, 3.00 um wide, over the partitions only
(x = 835.28 to 7,943.88 um, y = 1,656.5 to 1,659.5 um). The straps are laid
from the core's north edge (offset 16.78 um on this core), which keeps the
repair strap 5.38 um and 5.62 um from its neighbours, as the kit's TM2.bR
asks beside a strap wider than 2.5 um. Release 1.1 had the same straps on a
core one row lower, from y = 21.34 um with an offset of 13 um (orkney runs
40 and 44), and Release 1.0 had 4.00 um straps, the first VSS strap at
y = 19.34 to 23.34 um (orkney run 35).
Over a partition only TopMetal2 runs, joined to the partition's TopMetal1
straps by vias where they cross. In the partition the first VSS strap stands
at x = 16.0 um and the first VDD strap at 34.9 um, 45 VDD and 46 VSS straps
in all (march run 11).

4.2 IR drop
-----------

The specification's 3% static IR limit per rail is shared between the
levels, since their drops add. The next table gives each level's share and
its measured drop.

=========  =======  ==========================  =================================================
Level      Share    Measured                    Conditions
=========  =======  ==========================  =================================================
Partition  2.0%     0.065% (0.78 mV)            march run 23, sign-off, VDD, ideal supply at its
                                                TopMetal1 pins
Top        1.0%     0.80% (9.60 mV), estimate   orkney run 53, sign-off, VDD, each partition as
                                                its abstract drawing 52.8 mW (march run 23),
                                                supply at both ends of every TopMetal2 strap
=========  =======  ==========================  =================================================

Each figure is that of the worse rail. The other rail drops 0.63 mV in
the partition and 0.79% (9.49 mV) in the top. Both levels are at the
typical corner with the workload's power. The kit has no layer above TopMetal2, so the chip can
feed the straps only at their west and east ends, reaching into the
block's 10.08 um margin on TopMetal2. Sign-off therefore feeds the IR
check at 1 um inside both ends of each strap that spans the core
(signoff/orkney_power.toml, written by scripts/power_sources.tcl), and
the figure assumes that the chip holds every strap end at the supply.
With the supply along the whole length of every strap, Release 1.0's
4.00 um straps read 0.067% (orkney run 35), and fed at their ends
1.121% (orkney run 38), over the top's share. A strap fed at one end
only would drop about four times as much as one fed at both, so the chip
must feed both ends.

5 Clock
=======

5.1 Clock pin
-------------

``clk`` enters at the middle of the south edge (section 3.2) and is timed
with an ``sg13g2_buf_4`` driving it. The figures that the chip's tree must
meet are given in the next table, from the tap report on the routed top
and partition with extracted parasitics (orkney run 53, on march run 23).

==============================  ==================  ==================  ==========
Figure                          Slow                Fast                Limit
==============================  ==================  ==================  ==========
Tap arrival at the partitions   1.173 to 1.180 ns   0.537 to 0.539 ns
Tap spread                      6 ps                3 ps                100 ps
Insertion delay, latest flop    4.682 ns            2.113 ns            5.1 ns
Skew over all flops             0.693 ns            0.277 ns            0.7 ns
Partitions' registers           4.220 to 4.525 ns   1.932 to 2.061 ns
Top's registers                 3.989 to 4.682 ns   1.836 to 2.113 ns
==============================  ==================  ==================  ==========

The whole report of that run is kept with the run records
(runs/tap_report_orkney.txt).

In orkney run 32 the 32 registers behind the split copy of one clock gate
(``u_pixels.march_cycles``) arrived at 5.39 ns and missed both limits. The
timing ECO now removes delay stages from every top branch whose latest
register arrives after the earliest top register plus 0.65 ns, at most
5.05 ns, on the extracted routed top (four branches in orkney run 35, none
in orkney runs 44 and 51, three in orkney run 53). The top registers of
orkney run 53 span 3.989 to 4.682 ns, 7 ps under the skew limit, because
the trim's session read the earliest at 4.027 ns and the finished layout
reads it 38 ps earlier. The
top's tree is balanced to a target of about 4.4 ns at the slow corner,
which is the tap arrival plus the partition's register mean of 3.077 ns
(march run 11). The tap report reads the flow's nominal extraction; the
sign-off's slow corner scales capacitance by 1.12, so these figures are
estimates against the sign-off's RC corners.

5.2 Chip tree
-------------

The block's port budgets count from the mean arrival at its registers,
about 4.4 ns after the ``clk`` pin at the slow corner. The chip's tree must
therefore reach the ``clk`` pin earlier than the chip registers that face the
AXI4 read, pose and compositor ports, by the block's insertion delay. The
block's delay falls to less than half at the fast corner (2.175 ns latest),
so the chip's offset must be built to track it, and the chip's hold margin
on these ports is checked at both corners against the block's timing views.
The AXI4-Lite master is clocked by ``clk_lite_out``, or by a copy of its
phase, since the register port's budget counts from that pin.

5.3 Trunk
---------

The top's clock tree is built by the clock tree script on every run of the
flow, just before the tree builder, from the placed floorplan. The script
finds the ``clk`` port, the four ``march`` instances in order from west to
east, their ``clk`` pins and the south band below them by query, and places
the trunk in the band. Every trunk buffer is an ``sg13g2_buf_16``, and every
segment between two buffers of a level has the same length, at most 500 um.
The levels are listed in the next table, with the lengths that the script
reported in orkney run 35.

==========  =======================================================  =========  ============
Level       Path                                                     Buffers    Length
==========  =======================================================  =========  ============
Root        beside the ``clk`` pin at the middle of the south edge    1
Stem        root to the centre, below the ``u_march1`` to            1          about 200 um
            ``u_march2`` channel
Level 1     centre to the ``u_march0``/``u_march1`` and              4 a side   1,774.08 um
            ``u_march2``/``u_march3`` channels
Level 2     each level-1 end to the two partition ``clk`` pins       2 a tap    887.04 um
==========  =======================================================  =========  ============

The level-1 ends lie midway between the two pins that they serve and the
centre midway between the level-1 ends, so each level's branches are equal
even though the partitions stand off the die's centre line. Level 1 and
level 2 run in different rows of the band, because the inner level-2
branches retrace level 1. A tap drives its partition's ``clk`` pin alone.

5.4 Branches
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
``clock_gated_``\ n    each other clock gate        the gate's registers
=====================  ===========================  ===============================================

Synthesis adds a clock gate for each group of 8 or more registers on one
enable, so the top has about 165 gated branches. A gate whose registers lie
at both ends of the strip is split, and a copy beside the far registers
takes them over on the same enable. A gate that lies more than 400 um from
its registers moves to them. Gates behind the ``clk_lite`` gate get a tree
on their own outputs.

The chain registers are found from the end partitions' chain pins, through
repeaters and at most one gate of other logic. The clock gates of each
region hang on a branch of their own, ``clock_gates_west`` or
``clock_gates_east``, below which the tree builder builds a tree to the
gates' clock pins, which it takes as sinks. A gate that placement left
outside both regions hangs on the root through a buffer beside it. Where a
gate's output also feeds other logic (the ``clk_lite_out`` port buffer), it
drives one buffer, which feeds that logic and the head of the gated
registers. Otherwise it drives the head alone. The tree builder takes a net
with a port buffer on it as already built, so the gated registers need that
head of their own. The staging SRAMs' clock pins join the trunk of the west
branch just ahead of its head, where the branch's delay stages do not reach
them, so that an SRAM is clocked about 1 ns before the registers that
capture its read data (its clock-to-output is 7.0 ns at the slow corner).
The far branch exists only when placement leaves registers in the band, the
channels or the north margin, and the script then warns.

5.5 Balance
-----------

The tree builder balances each net on its own, and a macro's insertion
delay only against registers on the same net, so the script runs it on the
branch heads itself and then balances the branches against the partitions,
at the slow corner with placement parasitics. The clock wires take 1.2 ohm
and 0.12 fF a micron there, calibrated to the routed layout. With the
platform's clock values (2.49 ohm and 0.145 fF) the top's registers read
0.57 ns later on average than with extracted parasitics and the taps
0.30 ns later, so the routed top ran 0.5 to 0.9 ns ahead of the partitions
(orkney run 30). With the calibrated values its register groups read
0.09 ns later on average (-0.07 to +0.27 ns) and the taps 0.02 ns.

A branch's group is the registers below its head. A clock gate on the
branch stands for the registers behind it, which arrive a gate and a tree
later than its clock pin. The target is the partitions' register arrival,
or the latest group's where that is later, up to 4.5 ns, which leaves the
insertion delay's limit of 5.1 ns room for the spread inside a branch. A
group that arrives later than the target is left as it is and reported. A
partition register counts as its tap's arrival plus the mean arrival of the
partition's registers from its ``clk`` pin, which the session that writes
the partition's slow view writes beside it. The view's own clock tree
paths span the earliest and the latest clock pin, the SRAMs' included.

Delay stages (``sg13g2_buf_2``) ahead of the stem move the four taps and
the chain branches together, and the top's own branches hang on the root,
ahead of them. The branch heads are then balanced together, in rounds of
timing. Each group short of the target gets one stage ahead of it, then in
each round as many more as its shortfall asks, by the delay that its stages
gave it so far, until no group asks for more. Last, the registers that
still lie more than 0.15 ns ahead of the target, such as those beside the
gates on a gate's output, get stages of their own. These go ahead of their
net's buffer where they are its only loads, or else on a net split from it.
The flow's own call of the tree builder then only reports, because a second
call in one session stops in buffer characterization (CTS-0065).

Inside the partition the tree builder balances each gated net on its own,
which left the registers behind its 160 clock gates from 2.63 to 3.18 ns at
the slow corner (march run 7). After the tree, each gate's registers form a
group, and the registers on no gate another, and every group ahead of the
latest one gets delay stages at its gate's clock pin, or at the leaf
buffers of the free registers, in three rounds of timing. The partition's
registers then arrive at 2.868 to 3.228 ns from an ideal edge at its ``clk``
pin at the slow corner and 1.317 to 1.484 ns at the fast one (march run 11).

5.6 Routing layers
------------------

The flow routes the trunk's 18 nets (root, centre, level 1 and level 2)
alone on TopMetal1 and TopMetal2 at the end of the tree stage, holds them
out of the main global route, and returns them to the detailed router with
both layers closed to every other net by obstructions outside their guides.
Obstructions of 3.0 um beside every TopMetal2 strap wider than 2.5 um keep
the trunk 5.0 um from the straps, as the kit's TM2.bR asks
(flow/orkney/trunk_route.tcl). Every other clock net and every signal net
keeps Metal2 to Metal5. In orkney run 44 the trunk has 95.9% of its
8,167 um of wire on TopMetal1 or TopMetal2, no signal net runs above Metal5
or over a partition, and the taps spread by 10 ps at the slow corner.

Release 1.0 ran the trunk on Metal3 at twice the width and spacing of the
default rule instead (orkney run 35, 7 ps of spread), because the global
router, given TopMetal1 and TopMetal2 for clock nets, routed all trunks but
one on the signal layers anyway and took 17 signal nets above Metal5
(orkney run 27). At the default rule every east segment had run 8 to 33 ps
slower than its west twin from its neighbours' coupling, and the taps
spread by 149 ps (orkney run 31).

5.7 Tap report
--------------

The tap report times the routed top and the routed partition with their
extracted parasitics, at the slow and the fast corner, in one session for
each level and corner. A partition register's arrival is its tap's arrival
in the top plus its arrival inside the partition from its ``clk`` pin, with
the tap's slew at that pin. The items and limits are listed in the next
table, all of them the specification's.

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

6 Resets
========

The block has two resets, both active low and asserted asynchronously at
their pins. Each is released through a 2-stage synchronizer on ``clk`` in the
top, and the core reset is retimed once more in each partition, so the chip
may release them at any time. The minimum lengths are listed in the next
table (Orkney-SVR interface, section 6.1).

==============  ============================  ===================================================
Reset           Minimum length                Reason
==============  ============================  ===================================================
``rst_n``       4 ``clk`` cycles              reaches the partitions' retiming flops and the divider
``lite_rst_n``  8 ``clk`` cycles              2-stage synchronizer, 2-cycle delay, one ``clk_lite`` edge
both            8 ``clk`` cycles              as the longer one
==============  ============================  ===================================================

``rst_n`` is also the reset of the AXI4 read interface and must be shared
with the memory fabric, so that no read data of an old burst arrives after
it. ``clk`` must run during either reset. ``clk_lite_out`` keeps running
through either reset alone, stops low while both are asserted, and has its
first rising edge at the fourth ``clk`` edge after the first release. No port
accepts a transfer while the logic behind it is in reset.

7 Test
======

7.1 Modes
---------

Scan shift runs at 25 MHz (40 ns) with ``test_mode`` and ``scan_en`` high.
``test_mode`` bypasses the ``clk_lite`` divider, so every flop shifts on
``clk``, and drives every internal asynchronous reset from its pin, past the
synchronizers and the partitions' retiming flops. Both resets must
therefore be held high while shifting, or the chains are cleared. In
functional mode ``test_mode`` and ``scan_en`` must be low. SRAMs are not on
the chains and their BIST inputs are tied inactive inside the block.

7.2 Chains
----------

The block has 20 chains, each from ``scan_in[k]`` to ``scan_out[k]``, and
no chain crosses a partition boundary. Chains are stitched from Q to the
next flop's scan input, so none is inverted, and each ends on a flop with an
asynchronous reset, so that ``scan_out`` is known from reset on. The chains
are listed in the next table.

=========================  =================  ==================  ============================================
Chains                     Level              Flops               Order
=========================  =================  ==================  ============================================
0 to 3                     top                1,560, 1,560,       ``clk_lite`` flops first, then ``clk`` flops
                                              1,559, 1,561        from west to east, one lockup latch
4p + 4 to 4p + 7           ``u_march``\ p     1,831, 1,829,       from west to east across the partition
                                              1,831, 1,829
=========================  =================  ==================  ============================================

The lengths were counted from the chain lists that the stitch script wrote
at placement in march run 11 and orkney run 35. The partition puts its 7,320
flops on the four chains with no lockup latch. The stitch orders the flops
in a serpentine over bands that run across the short side of the outline,
and cuts the order into four equal parts, with one more flop where a part
would end on a synchronizer's first stage. The top's chains take its own
6,240 flops in the same way. A lockup latch (``sg13g2_dllrq_1``) stands in
chain 0 where the ``clk_lite`` flops meet the ``clk`` flops, and it takes
no shift cycle. The scan shift simulation traced and shifted all 20 chains
of orkney runs 35 and 44 for 3,758 cycles at 40 ns with no error, and
passed.

The longest chain sets the shift length at 1,831 cycles, which is 73.2 us at
25 MHz.

8 Estimates and checks
======================

Figures that rest on an abstract model are estimates. These are the top's
sign-off slack, which times each partition by its Liberty view, and the
top's power and IR drop, which take each partition as a block drawing its
own run's power. Placed figures rest on placement parasitics and are
estimates as well. Flat timing and the tap report time the netlists of both
levels with extracted parasitics and are not estimates. They read the
flow's one extraction at both corners, where sign-off extracts each corner
with capacitance 12% above and below nominal. Power and IR drop are computed
at the typical corner only. The SRAM's fast view is
characterized at -55 C, not at the cells' -40 C.

The checks behind this document come from the build of Release 1.2,
march run 23 and orkney run 53, made from an empty build folder by one
``make signoff NUM_CORES=10 SIGNOFF_FLAGS=--release``. The sign-off ran at
both levels with the release bars, and ``make checks`` beside the top's
sign-off, with the results listed in the next table.

==========================================  ======  ====================================================
Check                                       Result  Figures
==========================================  ======  ====================================================
Sign-off of ``march`` (march run 23)        PASS    30 checks passed, 4 not applicable
Sign-off of ``orkney`` (orkney run 53)      PASS    31 checks passed, 3 not applicable
Scan shift, partition                       PASS    4 chains, 3,770 cycles at 40 ns, no error
Scan shift, block                           PASS    20 chains, 3,770 cycles at 40 ns, no error
Four-state reset simulation                 PASS    every control output known from the first cycle
                                                    after release
Tap report                                  PASS    figures of section 5.1
Core flops read by the register domain      PASS    10 of 10 flop groups reset with synchronized
                                                    assertion (``make status-resets``)
Flat timing, func and shift, slow and fast  PASS    all 18 hops, worst setup +0.201 ns (func slow),
                                                    worst hold +0.043 ns (fast)
Hold-buffer share of cell area              PASS    8.74% in the partition, 7.06% in the top,
                                                    limit 10%
Utilization and channels                    PASS    every channel at most 40 um
Top routing layers                          PASS    signals at or below Metal5 and off the partitions,
                                                    trunk 95.6% on TopMetal1 and TopMetal2
Strict antenna check of the merged GDS      PASS    one net over 200 and none over 220: ``net8547`` of
                                                    each partition, at 200.2
==========================================  ======  ====================================================

The checks not applicable were ``frozen``, ``rebuilt`` and ``faults`` at
both levels, and ``levels`` in the partition, which contains no hardened
block. The worst flat hold of +0.043 ns lies in the pixel output's record
queue (``u_pixels.u_records.entries_q[59][6]`` to ``entries_q[58][6]``).
The block has not been placed in a chip, and the chip's tree has not been
timed against it.

9 Hand-off views
================

``make handoff`` writes the views of both levels into ``build/handoff/``
from their finished databases, and fails if any input is missing or any
view cannot be written or checked. The views are listed in the next table,
where LEVEL is ``orkney`` or ``march``, CORNER is ``slow``, ``typ`` or
``fast`` and MODE is ``func`` or ``shift``.

============================  ========================================================================
File                          Content
============================  ========================================================================
``orkney.gds``                layout of the block, with the routed partition in its four ``march``
                              placements, checked against ``march.gds`` layer by layer
``march.gds``                 layout of the partition alone
``LEVEL.lef``                 abstract with pins and every occupied layer obstructed over the outline
``LEVEL_CORNER.lib``          timing view, written in a session with that corner alone and no driving
                              cell on ``clk``
``LEVEL.v``                   gate netlist without supply pins, fill, decap and tap cells
``LEVEL_power.v``             gate netlist with supply pins
``LEVEL_CORNER.spef``         parasitics of the routed database, from the flow's nominal rules,
                              with capacitance x1.12 at slow, x0.88 at fast
``LEVEL_MODE.sdc``            constraints of the mode with every budget resolved, so that no file
                              is sourced
``LEVEL_port_budgets.txt``    input and output delay of every port in each mode, with its reference
                              register and that register's clock arrival at each corner
``orkney_tap_report.txt``     tap spread, insertion delay and skew at the slow and fast corners
``MANIFEST.txt``              size, SHA-256 and run of every file, and the commit that built them
============================  ========================================================================

The manifest names the runs whose databases the views come from. The views
of Release 1.2 come from march run 23 and orkney run 53, the runs whose
figures this document gives.
