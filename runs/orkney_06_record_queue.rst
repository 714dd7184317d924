.. ============================================================================
.. orkney_06_record_queue.rst  orkney run 6, record queue in the east region
.. ============================================================================

===============================================
orkney run 6: record queue in the east region
===============================================

Run 5 read -14.2 ns on the record path between the staging SRAMs in the
west region and the pixel output in the east region. The RTL now keeps the
96-record queue in flops beside the pixel output, the staging FIFO holds
posts only, and the pixel output and fetch were retimed. The east region
was widened from 250 um to 450 um for the queue, about 0.28 mm2 of cells.

The first synthesis of the new RTL stopped in the flow's memory check:

.. code-block:: text

   - Largest single memory instance: 4352 bits (module orkney)
   - SYNTH_MEMORY_MAX_BITS: 4096
   Error: Synthesized memory size 4096 exceeds SYNTH_MEMORY_MAX_BITS

The queue is meant to be flops, so the top's configuration raises the limit
to 8,192 bits with a comment. The top then placed as a die of 8,684 um by
1,740 um (4.99:1), and its timing at the slow corner in functional mode read:

.. code-block:: text

   SUMMARY worst setup slack -9.184 ns
   SUMMARY total negative setup slack -243.407 ns
   UNIT  -9.184 depth 42 u_pixels.u_records -> u_pixels (read_select_q[30] -> expand_remaining_q[1])
   UNIT  -2.912 depth 30 u_pixels -> u_pixels.u_records (expand_remaining_q[1] -> read_select_q[18])
   UNIT  -2.148 depth 29 u_pixels.u_records -> u_pixels.u_records (full -> entries_q[5][13])
   UNIT  -1.820 depth 25 u_pixels.u_receiver -> u_pixels (read_pointer_q[0] -> head_tag_q[8])

The cross-die paths are gone. What remains is the queue's own read: its
96:1 mux, spread over the 450 um by 1,700 um region, and the expansion
behind it share one cycle, and the pop feeds back into the read select. The
fix is a registered queue output, so that the expansion reads only flops.

=======================  ==============  ==============
Figure                   Run 5           Run 6
=======================  ==============  ==============
Worst setup slack        -14.189 ns      -9.184 ns
Total negative slack     -2,749.0 ns     -243.4 ns
Failing endpoints        490             169
Die                      8,580 x 1,720   8,684 x 1,740
=======================  ==============  ==============

The placement-based partition views and estimated parasitics make these
figures estimates. Scan is not inserted.
