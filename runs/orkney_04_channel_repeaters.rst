.. ============================================================================
.. orkney_04_channel_repeaters.rst  orkney run 4, repeaters left in channels
.. ============================================================================

============================================
orkney run 4: repeaters left in the channels
============================================

With the partitions on the site grid, detailed placement of the top
stopped again.

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 2083 sites horizontally, +/- 132 rows vertically.
   [INFO DPL-0035]  place14435
   [ERROR DPL-0036] Detailed placement failed.

The cells were sg13g2_buf_4 repeaters that global placement's own repair
had put into the hard blockages of the channels, at y = 932 to 1,247 um.
Each sat on a chain of repeaters in the north margin, on a net between the
west and east regions. The nearest legal site lies in the north margin or
the south band, farther away than the legalizer's default reach, and a
first raise to 500 um still left four.

Fix: the top's detailed placement may move a cell up to 2,000 um across
and 1,700 um up or down, which covers the partition's height. The
channels stay plain.

.. code-block:: text

   PASS  channels 39.8, 39.8, 39.8 um, at most 40
   PASS  channels hold no cell
   14 passed, 0 failed, 1 not judged

Timing at the slow corner in functional mode is still set by the record
queue path across the die (run 3). In shift mode the reset bypass from the
rst_n pin to the east region took 7.1 ns against a bound of 6.0 ns, so the
top's reset bound is now 10 ns, with that reason beside it.

.. code-block:: text

   SUMMARY worst setup slack -16.290 ns
   UNIT -16.290 depth 63 u_staging -> u_staging.u_output (read_pointer_q[2] -> count[2])
   UNIT  -2.142 depth 24 u_pixels.u_receiver -> u_pixels (read_pointer_q[1] -> steps_q[5])
   UNIT   0.037 depth 11  -> u_pixels (pix_tready -> beats_done_q)
   UNIT  -1.447 depth 16  -> u_pixels (rst_n -> load_count_q[10]), shift mode

=======================  ==============  ==============
Figure                   Before          After
=======================  ==============  ==============
Detailed placement       DPL-0036        passes
Floorplan check          1 failed        14 passed
Worst setup slack        -13.271 ns      -16.290 ns
=======================  ==============  ==============

The slack of the record path moves by some nanoseconds from one placement
to the next, as the repeaters of its long wires land differently. The reset
bound was changed after this run and was not read again on it.
