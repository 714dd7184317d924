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
output at least 0.35 ns past its mean clock arrival, and the receiver adds
0.10 ns past its flop's hold time on the way in. Each check carries the
0.05 ns hold uncertainty of its own level, which the window already counts,
so the sender covers 0.30 ns of the window beyond its uncertainty and the
receiver the remaining 0.10 ns with its own. The minimum delays in the
partition's constraints follow in the next table.

=======================  ===============  ==========  =====================================================
Constraint               Ports            Value       Derivation
=======================  ===============  ==========  =====================================================
Output delay, minimum    chain outputs    -0.30 ns    sender's output at least 0.30 + 0.05 ns after the mean
Input delay, minimum     chain inputs     -0.05 ns    0.35 ns held by the sender less the 0.40 ns of window
                                                      other than the receiver's own uncertainty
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
