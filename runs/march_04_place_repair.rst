.. ============================================================================
.. march_04_place_repair.rst   march run 4, setup repair at placement
.. ============================================================================

=======================================
march run 4: setup repair at placement
=======================================

The stock placement stage repairs slew and load but not setup, so run 3
reached the floorplan check and the timing read with over a thousand
failing endpoints. A hook after detailed placement now runs repair_timing
for setup with placement parasitics and a 0.05 ns margin, then legalizes
again. The RTL also changed between the two runs (cell area 772,722 um2 in
run 3, 800,308 um2 in run 4), so the figures below mix both effects.

The repair's own closing line, with the flow's constraints, was:

.. code-block:: text

   final |  15 | 107 | 184 | 0 | 127 | +0.1% | -0.477 | -23.8 | -4.7 | 19 | u_core.u_sample.e2_lerp_low[21]/D

Read again with the sign-off constraints of the functional mode at the
slow corner, 5% OCV and 0.25 ns setup uncertainty:

.. code-block:: text

   SUMMARY worst setup slack -0.639 ns
   SUMMARY total negative setup slack -8.034 ns
   SUMMARY setup violations 21
   UNIT  -0.639 depth 60 u_core.u_sample -> u_core.u_sample (e1_half[1] -> e2_gradient_x[16])
   UNIT  -0.216 depth 62  -> u_core.u_sample (_193595_ -> e1_product[20])
   UNIT  -0.020 depth 40 u_pixel_hop.u_receiver -> u_pixel_hop (read_pointer_q[0] -> columns_open_q[11])

The remaining misses are in the sample unit, whose bank mux, lerp and
gradient take 60 cell levels in one cycle. They went to the owner of the
march core; the flow does not change the RTL. The floorplan check was run
on run 5, the same flow on a later copy of the RTL, and passed with a start
utilization of 51.9%.

=======================  ==============  ==============
Figure                   Before (run 3)  After (run 4)
=======================  ==============  ==============
Worst setup slack        -0.890 ns       -0.639 ns
Total negative slack     -539.8 ns       -8.0 ns
Failing endpoints        1,003           21
Placement step time      24 s            125 s
=======================  ==============  ==============

Hold is still read before the clock tree (worst -0.356 ns) and is not
repaired at this stage.
