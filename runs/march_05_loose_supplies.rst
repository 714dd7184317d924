.. ============================================================================
.. march_05_loose_supplies.rst march run 5, repair cells off the supply nets
.. ============================================================================

=============================================
march run 5: repair cells off the supply nets
=============================================

The flow check on the placed partition of run 4, on a later copy of the
RTL, failed on the supply pins.

.. code-block:: text

   PASS  constraints match objects
   PASS  no unconstrained endpoint or unclocked register
   PASS  macros placed legally (4)
   PASS  cells placed legally
   FAIL  every supply pin on a net: 16176 loose, first place24622/VDD place24622/VSS ...
   PASS  VDD grid reaches every supply pin
   PASS  VSS grid reaches every supply pin

The buffers and resized cells that the placement repairs add were never
joined to VDD and VSS, since the global connection ran only with the power
grid. The grid check passed all the same, because it looks only at pins
that are on a net.

Fix: the placement repair hook ends with global_connect. On the rerun the
flow check passed all seven items, and timing read as below, at the slow
corner in functional mode. The shift mode and the fast corner meet setup.

.. code-block:: text

   SUMMARY worst setup slack -0.380 ns
   SUMMARY total negative setup slack -1.717 ns
   SUMMARY setup violations 8
   UNIT  -0.380 depth 52 u_core.u_sample -> u_core.u_sample (e1_half[1] -> e2_lerp_high[21])

=======================  ==============  ==============
Figure                   Before (run 4)  After (run 5)
=======================  ==============  ==============
Loose supply pins        16,176          0
Worst setup slack        -0.639 ns       -0.380 ns
Total negative slack     -8.0 ns         -1.7 ns
Failing endpoints        21              8
=======================  ==============  ==============

The slack moved with the RTL as well (cell area 793,579 um2), so the two
runs differ in more than the supply fix. Hold is read before the tree.
