.. ============================================================================
.. orkney_02_view_clock.rst    orkney run 2, clock path in the partition views
.. ============================================================================

===============================================
orkney run 2: clock path in the partition views
===============================================

The top placed, and its timing read at the slow corner in functional mode
gave slacks that no real path could have.

.. code-block:: text

   SUMMARY worst setup slack -18.807 ns
   UNIT -18.807 depth 11 u_clocks.u_core_reset.u_release ->  (... -> u_march3/rst_n)
   UNIT -14.687 depth  1 u_refill ->  (u_refill.rf_valid -> u_march0/rf_in_valid)

   8.260 ^ u_march0/clk (march)
 -19.815  -11.555   macro clock tree delay

The partition's timing view carried a clock tree path of 19.8 ns at the
slow corner. The view was written from the placed partition, whose clock is
still one unbuffered net to about 7,000 registers, and the clock port's
driving cell (sg13g2_buf_4 in the constraints) drove that load.

Fix: the view script now reads the flow's constraints less the clock port's
driving cell, and gives the clock net no wire load while the tree is not
built, so that the placement-based view has an ideal clock, as the top has
at its own placement. Views from the finished partition read its extracted
parasitics and its propagated clock instead.

=======================  ==============  ==============
Figure                   Before          After
=======================  ==============  ==============
View clock tree path     19.815 ns       0.000 ns
=======================  ==============  ==============

The top's figures after the fix are in run 3.
