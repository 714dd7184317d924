.. ============================================================================
.. orkney_01_north_margin.rst  orkney run 1, buffers in the north margin
.. ============================================================================

=========================================
orkney run 1: buffers in the north margin
=========================================

The first top placement, against the partition's placement-based views,
stopped in detailed placement.

.. code-block:: text

   Outline: partition 1815.36 x 1602.72 um, die 8501.60 x 1705.88 um, aspect 4.98
   [INFO DPL-0035]  wire15841
   [INFO DPL-0035]  place13666
   [ERROR DPL-0036] Detailed placement failed.

The nine cells that could not be legalized were sg13g2_buf_8 repeaters that
the slew and load repair had put at y = 1,614 to 1,684 um, in the 20 um
margin above the partitions. That margin was a hard placement blockage, and
the nets between the top's west and east regions run along it.

Fix: the north margin, like the south band, is now a soft blockage. It
keeps the top's logic in its own regions during global placement and takes
the repeaters that repair adds. The channels between partitions stay hard.

=======================  ==============  ==============
Figure                   Before          After (run 2)
=======================  ==============  ==============
Detailed placement       DPL-0036        passes
Cells not legalized      9               0
=======================  ==============  ==============
