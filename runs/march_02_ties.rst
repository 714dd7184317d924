.. ============================================================================
.. march_02_ties.rst           march run 2, tie cells left out of the outline
.. ============================================================================

==============================================
march run 2: tie cells left out of the outline
==============================================

With the 5:1 outline the floorplan check failed on the start utilization.

.. code-block:: text

   FAIL  start utilization 53.9% against 52.0%:
   INFO  placed utilization 52.7%

The synthesized netlist holds 7 tie cells, but the floorplan gives each
tied pin its own, and every flop without a reset has its reset pin tied
high. That came to 50,339 um2 of sg13g2_tiehi and 5,545 um2 of sg13g2_tielo
at the floorplan, which the outline had not counted.

Timing at placement read a worst setup slack of -1.122 ns and a total of
-338.2 ns. The wider band spread the block-maximum map, whose dilation
drives all 64 entries from one control flop.

.. code-block:: text

   PATH  -1.122 depth 37 u_core.u_blockmax.dilate_q -> u_core.u_blockmax.map_q[48][8]

Fix: the outline script counts a tie cell for every pin that a tie drives,
as the floorplan's tie repair will place them.

=======================  ==============  ==============
Figure                   Before          After (run 3)
=======================  ==============  ==============
Outline's utilization    52.0%           52.0%
Checked utilization      53.9%           see run 4
Partition die            1764 x 1561 um  1800 x 1588 um
Worst setup slack        -1.122 ns       -0.890 ns
=======================  ==============  ==============

The floorplan check was not run on run 3, whose database the next run
replaced; run 4 carries the check.
