.. ============================================================================
.. orkney_03_record_path.rst   orkney run 3, record queue across the die
.. ============================================================================

===========================================
orkney run 3: record queue across the die
===========================================

With the partition's views fixed (run 2), the top placed and its timing at
the slow corner in functional mode read:

.. code-block:: text

   SUMMARY worst setup slack -13.271 ns
   SUMMARY total negative setup slack -2276.435 ns
   SUMMARY setup violations 392
   UNIT -13.271 depth 67 u_staging -> u_staging.u_output (write_pointer_q[3] -> count[1])
   UNIT -12.636 depth 67 u_staging -> u_pixels (write_pointer_q[3] -> expand_count_q[1])
   UNIT -10.969 depth 65 u_staging -> u_staging.u_low (write_pointer_q[3] -> u_macro/A_MEN)
   UNIT  -6.755 depth 38 u_pixels.u_receiver -> u_pixels (read_pointer_q[0] -> skid_user_q[4])
   UNIT  -2.945 depth 21 u_fetch -> u_fetch (row_start_q[5] -> row_start_q[5])
   UNIT  -2.088 depth 15  -> u_pixels (pix_tready -> beats_done_q)

The staging FIFO, which also holds the record queue, stands with its SRAMs
in the west region, and the pixel output under the ``pix_`` pins in the east
region, about 7 mm away. The queue's pointers and the pixel output's
expansion decide each other within one cycle, so the worst paths cross the
die and come back, through 65 to 72 cells and two long wires. The flow
cannot close that: the RTL needs register stages on the record path, or a
record queue beside the pixel output. This went to the owner of the top's
RTL. The fetch unit's row address (-2.9 ns, depth 21) and the pix_tready
path (-2.1 ns) went with it.

The floorplan check on the same database failed on the channels, which
came out 40.3, 39.8 and 39.8 um, since the macro placer moved each
partition to its grid separately. The partitions now stand on the site
grid with channels of 39.84 um each.

=======================  ==============  ==============
Figure                   Before          After (run 4)
=======================  ==============  ==============
Channels                 40.3 um widest  39.84 um each
Worst setup slack        -13.271 ns      see run 4
=======================  ==============  ==============

The placer's estimate of routing overflow at the top was 2,330, against 13
in the partition. It was not studied further at this stage, since the top
is placed against abstracts and not yet routed.
