.. ============================================================================
.. march_size.rst              Size of both levels and rays in flight
.. ============================================================================

===========================================
Size of both levels at 8 rays in flight
===========================================

The specification estimates the partition at about 17,000 cells and four
SRAMs, the top at about 12,000 cells and two SRAMs, and the unique logic at
about 29,000 cells. It takes the number of rays in flight per partition
(``RAYS``) as the sizing parameter, 8 planned and 7 to 12 accepted.

Synthesis
=========

The flow's synthesis of the partition at ``RAYS = 8`` on the current commit
(ABC's area script, kit cells) reports the lines below. Its 45,848 cells
are those of march run 9, whose RTL has not changed since.

.. code-block:: text

   45852 1.31E+06 cells
       4 6.03E+05   RM_IHPSG13_2P_512x32_c2_bm_bist
    6351 4.61E+04   sg13g2_buf_1
    7320 3.59E+05   sg13g2_dfrbpq_1
     160 4.94E+03   sg13g2_slgcp_1
   Chip area for module '\march': 1314524.993200

Of the 45,848 cells, 8,198 are buffers and delay cells (``sg13g2_buf_*``
and ``sg13g2_dlygate4sd2_1``) that ABC leaves and the floorplan removes,
so the partition holds 37,650 logic cells, 7,320 of them flops and 160
clock gates. That is 2.2 times the estimate. The floorplan counts 700,632 um2
of these cells, and 106,251 um2 more for scan.

The top's synthesis on the current commit reports the lines below. It has
18,695 cells of its own besides the two SRAMs and the four partitions, 35
more than the 18,660 of orkney run 32, from the registered carry of the
march cycle counter that followed that run.

.. code-block:: text

   18701 1.14E+07 cells
       2 3.01E+05   RM_IHPSG13_2P_512x32_c2_bm_bist
       4 1.07E+07   march
    1468 1.07E+04   sg13g2_buf_1
    6240 3.06E+05   sg13g2_dfrbpq_1
     168 5.18E+03   sg13g2_slgcp_1

The floorplan removes 1,584 buffers and delay cells, so the top holds
17,111 logic cells, 6,240 of them flops and 168 clock gates. That is 1.4
times its estimate.

Measured against the estimate
=============================

The cells of each level are compared with the specification's estimate in
the next table. The counts are those of the current commit's synthesis, and
the synthesized counts include the buffers that the floorplan removes. The
areas are those of the last routed runs.

======================  ========  ============  ==============  =====================================
Level                   Estimate  Synthesized   Without         Cell area, placed and routed
                                                buffers
======================  ========  ============  ==============  =====================================
Partition               17,000    45,848        37,650          0.86 mm2 placed (53.8% with the
                                                                banks), 1.08 mm2 routed (61.9%),
                                                                march run 9
Top, own cells          12,000    18,695        17,111          0.81 mm2 routed, orkney run 32
Unique logic            29,000    64,543        54,761          1.88 mm2 routed
Design as placed        80,000    202,087       167,711         5.12 mm2 routed
======================  ========  ============  ==============  =====================================

The design as placed counts the partition four times. Its cell area grows
from synthesis to routing mostly by scan flops, tie cells, the clock trees
and hold buffers (9.09% of the partition's cell area in march run 9, 8.98%
of the top's in orkney run 32).

The outlines follow from the measured size. The partition is
1,734.24 x 1,576.26 um (2.73 mm2) at 52% start utilization and the top
8,377.28 x 1,679.42 um (14.07 mm2), against the plan's 1.45 mm wide
partition and 7.0 to 7.5 mm long strip.

Rays in flight
==============

The parameter moves little of this. A generic synthesis of the partition's
compute core alone, made with the first synthesis, gave 24,694 cells at 7
rays, 25,191 at 8 and 28,312 at 12, about 2% of the core per slot. Most of
the logic works per step and not per slot: the sample, the projection
divide, the slope and shade products, the block map and the packer's
queues. A slot adds only its ray state and its partial pixel group.

The bench's workload at each size was measured with the pixel hop as
built (runs/bench_03_phase.rst). The next table gives both figures.

=====  =====================  ===============================
RAYS   Core cells (generic)   Workload, steps per 1,000 cycles
=====  =====================  ===============================
7      24,694                 3,953
8      25,191                 3,972
10     not run                3,952
12     28,312                 3,942
=====  =====================  ===============================

The workload changes by at most 30 steps per 1,000 cycles across the
accepted range, from the partial round of rays at the end of a frame. At 12
rays it reads 3,942, under the limit of 3,950. ``RAYS`` therefore stays at
8, which gives the highest workload, and the unique logic stays about 1.9
times the estimate without buffers and 2.2 times with them. Nothing was padded and no area recovery was
attempted.

Not run
=======

Sizes 9 and 11 were not run, the generic core was not synthesized at 10
rays, and no size other than 8 went through the flow. The placed and routed
cell counts of march run 9 and orkney run 32 were not recorded, so the table
gives their areas.
