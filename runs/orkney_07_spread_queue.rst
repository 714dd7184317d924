.. ============================================================================
.. orkney_07_spread_queue.rst  orkney runs 7 and 8, record queue spread
.. ============================================================================

==============================================
orkney runs 7 and 8: the record queue spreads
==============================================

Run 7 placed the top with the record queue's registered output (two output
entries and a write register around 94 entries). Timing at the slow corner
in functional mode read:

.. code-block:: text

   SUMMARY worst setup slack -9.123 ns
   SUMMARY total negative setup slack -300.543 ns
   SUMMARY setup violations 97
   UNIT  -9.123 depth 47 u_pixels.u_records -> u_pixels.u_records (read_select_q[49] -> output_q[1][28])
   UNIT   0.459 depth 11  -> u_pixels (pix_tready -> u_pixels.last_taken_q)

Every other path class now meets timing. The one left is the queue's own
94:1 read, which an unplaced check gives 6.85 ns of slack. A query of the
placed database showed why it takes 17 ns placed:

.. code-block:: text

   u_pixels.u_records* n=6718 x 12.48..8663.04 (p10 445.44 p90 8592.0) y 11.34..1716.12

The placer spread the queue's cells over the whole strip, down to the west
region, through the south band and the north margin, because the east region
of 450 um holds about 0.35 mm2 of them at a density of 0.6.

Run 8 fenced every u_pixels cell into the east region (an exclusive region
east of the last partition, 8,318 cells). Global placement then stopped:

.. code-block:: text

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The fence was withdrawn, so the committed flow is run 7's. The next step is
a fence with room to spare (a wider east region, or the queue's entries
clock-gated to shrink it by about 3,200 cells) and a lower density inside
it. Not tried: a fence at a lower density, a soft region, or a larger east
region with the fence.

=======================  ==============  ==============
Figure                   Run 6           Run 7
=======================  ==============  ==============
Worst setup slack        -9.184 ns       -9.123 ns
Failing endpoints        169             97
Queue cells, x range     not measured    12 to 8,663 um
=======================  ==============  ==============
