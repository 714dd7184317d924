.. ============================================================================
.. march_07_routed.rst         march runs 7 and 8, first routed partition
.. ============================================================================

==============================================
march runs 7 and 8: routed partition and ECO
==============================================

Run 7 took the partition with clock gates and scan from synthesis to GDS
(8 threads, about 50 minutes; detailed routing 30 of them, ending with no
router violation). The tree builder put 16 delay buffers ahead of the
register tree to match the SRAMs' clock pins, so the partition's insertion
delay is about 2.5 ns at the slow corner. A whole sign-off run on it, which
was stopped in its DRC step, read:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 9 pins over; worst _76997_/GATE 1.154 ns (at most 1)
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.36801 ns (at least 0),
         u_pixel_hop.u_receiver.read_pointer_q[1] to u_pixel_hop.px_out_data[26];
         11 of 14941 endpoints miss, by 1.947 ns in all

Every other item that ran passed: bench, coverage, mutants, gatesim, size,
equiv, rtl, structure, crossings, placement, antenna, grid, routing, LVS,
power and static IR drop. The setup miss is the pixel hop's path from the
west receiver across the partition to the east output register, about
1.7 mm. The slew misses are nine pins on clock-gate enables and their
drivers.

Run 8 tried an ECO on the routed database: the finished layout with its
extracted parasitics, repair of slew, setup and hold, detailed placement,
and a new route of the 2,039 nets whose cells moved or changed. The router
ended with no violation, but sign-off read the result worse:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
         fail nets: 6 nets break an antenna rule: ... (ratio 565.01, at most 200.00)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 18 pins over; worst place27446/A 1.103 ns
   FAIL  slack        38 of 39 items passed
         fail setup/func/slow_1p08V_125C: -0.34177 ns (at least 0); 14 of 14941 endpoints miss

The repair timed every changed net by wire load, since the session held no
estimate for them (EST-0027), and the new route had no antenna repair. The
ECO was withdrawn and the partition is finished from run 7's route.

========================  ==================  ==================
Figure                    Run 7               Run 8 (ECO)
========================  ==================  ==================
Worst setup, slow, func   -0.368 ns           -0.342 ns
Failing setup endpoints   11                  14
Slew misses               9 pins, 1.154 ns    18 pins, 1.103 ns
Antenna violations        0                   6
========================  ==================  ==================

Not run: the DRC step of either sign-off run (stopped). Next: repair of
the hop's cross-partition path in the RTL or the floorplan, and an ECO
that estimates changed nets from the global route and repairs antennas.
