.. ============================================================================
.. march_size.rst              Partition size and rays in flight
.. ============================================================================

=======================================
march: first synthesis and rays in flight
=======================================

The specification estimates the partition at about 17,000 cells and takes
the number of rays in flight (``RAYS``) as its sizing parameter, 8 planned
and 7 to 12 accepted. The flow's synthesis of the partition at ``RAYS = 8``
(the CI tree of this commit's parent, ABC's area script, kit cells) gave:

.. code-block:: text

   105886 1.92E+06 cells
    37882 2.75E+05   sg13g2_buf_1
     7077 3.47E+05   sg13g2_dfrbpq_1
   Chip area for module '\march': 1919321.553400

Of the 105,886 cells, 56,255 are buffers that ABC leaves and placement
removes or resizes, so the partition has about 49,600 logic cells, 7,077
of them flops. That is about three times the estimate. The placed cell area
is about 0.8 mm2, against the plan's 0.36 to 0.47 mm2.

The parameter moves little of this. A generic synthesis of the compute core
alone gave 24,694 cells at 7 rays and 25,191 at 8, about 2%, because most
of the logic is per step (the sample, the projection divide, the slope and
shade products, the block map and the packer's queues), not per slot. The
top-level bench measured the workload at 3,927 steps per 1,000 cycles with
7 rays and 3,945 with 8, since 640 rays a partition fill whole rounds of 8.
``RAYS`` therefore stays at 8. The design remains about three times the
estimated size with the parameter set. Nothing was padded or cut.

=====  =====================  ==============================
RAYS   Core cells (generic)   Workload, steps per 1,000
=====  =====================  ==============================
7      24,694                 3,927
8      25,191                 3,945
12     28,312                 not run
=====  =====================  ==============================
