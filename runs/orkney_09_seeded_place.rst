.. ============================================================================
.. orkney_09_seeded_place.rst  orkney runs 9 to 17, the split pixel output
.. ============================================================================

================================================
orkney runs 9 to 17: the pixel output held east
================================================

Run 7 missed by 9.1 ns on the record queue's 94:1 read, whose cells the
placer had spread along the whole strip. A query of run 7's database counted
the queue's registers by region:

.. code-block:: text

   east  u_pixels.u_records.entries_q  3710
   west  u_pixels.u_records.entries_q  2682

The runs below were made in scratch folders on the committed flow with one
change each, and read by the project's timing report at the slow corner in
functional mode (placement parasitics, ideal clocks, so estimates). Runs 9
to 14 read the partition's placed views without scan; runs 15 to 17 read
views of the scan-inserted partition.

Run 9 made the queue a shifting array (entry 0 oldest, each entry reads its
neighbours only), which removes the wide read multiplexer. The queue still
split, 2,527 registers west and 5,769 east, and the refill broadcast now
crossed the strip (-1.79 ns). Run 10 turned routability-driven placement off
and split the queue exactly as before, so cell inflation was not the cause.

The cause is the start of global placement. Every cell starts at the die
centre, which lies over the partitions, and the density force pushes the
cells out along the south band and the channels to whichever end of the
strip is nearer. The flow gives -force_center_initial_place in every run.

Runs 11 to 14 placed the top from a seed. Random positions in each region
(runs 11 to 13) kept the queue east but left the west region's logic poorly
ordered (-1.6 to -3.9 ns in u_view, u_rays and u_fetch). Run 14 keeps the flow's
quadratic initial placement, which orders the cells by their connections,
then moves the pixel output (its registers by name, other cells by a
majority of their neighbours) to the east region before the spreading
starts; this is flow/orkney/place_seed.tcl.

Run 15, with clock gates and scan, split the queue again (1,543 registers
west, -5.56 ns): the chains had been stitched on the plain placement that
comes before, and their two-pin nets then held the split. The top now
stitches its chains on the seeded placement (run 16, -1.32 ns), and the
registered origins and one-hot refill pops remove the two deep west paths
that remained (run 17).

=====  ==============================================  ==========  ================
Run    Change                                          WNS (ns)    Queue registers
                                                                   west of 1 mm
=====  ==============================================  ==========  ================
7      committed flow                                  -9.123      2,682
9      shifting queue                                  -1.791      2,527
10     run 9, routability-driven placement off         not read    2,527
11     run 9, random seeds, initial placement skipped  -1.603      130
12     run 11, registered origins                      -3.177      not counted
13     run 12, initial placement from the seeds        -3.898      92
14     initial placement, pixel output moved east      -2.915      71
15     clock gates, scan, chains stitched first        -5.557      1,543
16     chains stitched on the seeded placement         -1.321      67
17     one-hot refill pops                             -0.828      67
=====  ==============================================  ==========  ================

Not tried: region fences, which diverged in run 8 (GPL-0305, with the
region's fixed area reported larger than the region). Run 17's worst paths
are a 32-bit adder in u_fetch (-0.83 ns), u_rays (-0.62 ns) and the CORDIC
(-0.52 ns), which the repair after the clock tree is expected to close;
that is judged in the routed run.
