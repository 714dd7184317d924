.. ============================================================================
.. march_01_first_outline.rst  march run 1, outline of the plan's shape
.. ============================================================================

==========================================
march run 1: first synthesis, plan outline
==========================================

The partition was synthesized from the first complete RTL and placed with
the outline of the plan's shape: two banks and the 60 um gap set the width
(1,431 um of core), and the height followed from 52% utilization.

The synthesis and floorplan reported these lines.

.. code-block:: text

   Outline: cells 718551 um2, scan allowance 98849 um2, macros 602601 um2
   Outline: core 1431.36 x 1908.90 um at 52.0%, die 1436.16 x 1916.46 um

The cell area is about twice the plan's 0.36 to 0.47 mm2, so the partition
came out 1.92 mm tall. Four of them in a row would make the top about
7.1 mm by 2.0 mm, a strip of 3.5:1 and not the 5:1 that the plan asks for.
Timing at placement, slow corner, functional mode, 5% OCV and 0.25 ns setup
uncertainty, with placement parasitics and no setup repair, read:

.. code-block:: text

   SUMMARY worst setup slack -0.649 ns
   SUMMARY total negative setup slack -125.755 ns
   SUMMARY worst hold slack -0.120 ns
   PATH  -0.649 depth 44 u_core.u_sample.e1_half[1] -> u_core.u_sample.e2_lerp_high[21]
   PATH  -0.476 depth 36 u_core.u_blockmax.dilate_pass_q -> u_core.u_blockmax.map_q[44][4]

Fix: the outline script now solves for the partition's width and height
together, so that the top with four partitions, its channels and regions
stays 5:1, and the banks of each row stand in the middle of their edge. The
worst paths went to the owners of the sample and block-maximum units.

=======================  ==============  ==============
Figure                   Before          After (run 2)
=======================  ==============  ==============
Partition die            1436 x 1916 um  1764 x 1561 um
Top strip, estimated     3.5:1           5.0:1
Worst setup slack        -0.649 ns       -1.122 ns
=======================  ==============  ==============

Hold was not repaired, since it waits for the clock tree.
