.. ============================================================================
.. orkney_37_trunk_obstructions.rst  orkney run 37, top metals closed to signals
.. ============================================================================

=====================================================
orkney run 37: top metals closed to signals, tie cells
=====================================================

Run 36 routed the clock trunk on the top metals in the flow, but the
detailed router, whose one layer range reached TopMetal2 for the trunk,
also took four signal nets onto TopMetal1. Run 37 keeps TopMetal1 and
TopMetal2 closed to every other net while the trunk is routed. At the end
of the global-route stage, and again in the ECO once the trunk's new
global route is in, routing obstructions cover both layers everywhere
except around the trunk's guides on that layer, widened by one
global-route cell (7.2 um). Routing the trunk opens the layers first, and
the ECO opens them after its last antenna round, so the final layout holds
no obstruction (flow/orkney/trunk_route.tcl). The run started from the tree
of run 36 (4_cts.odb, placement of orkney run 35 on march run 11), with
8 threads through the first ECO and 6 for the second.

Routing stage
=============

The global-route stage closed the layers with 66 obstructions. The
detailed router ended with no violation, and the layers check on its
database read:

.. code-block:: text

   signal nets above Metal5                                0
   signal nets over a partition                            0
   clock trunk nets                                       18
   clock trunk wire on TopMetal1 or TopMetal2, %        95.4
   PASS  top routing layers: ...

ECO
===

The ECO's hooks ran in order: the trunk's wires were cleared with every
other net's, the layers opened (66 obstructions removed), the trunk routed
alone in 318 guides, the rest routed, and the layers closed again. After
the ECO the trunk has 96.1% of its 8,196.5 um on the top metals and the
layers check passes on the final database. The second global route of the
session warns ``EST-0026`` (missing route to a pin) on most nets, as in the
same-session trial of run 34. Nothing reads that estimate, because the
ECO's repair is done before the routes and its report after extraction.

The antenna rounds found 137, 12, 1, 1 and 1 nets, and one violation was
left:

.. code-block:: text

   Net: net596
     Pin:   u_staging.u_low.u_macro/B_BIST_DIN[26] (RM_IHPSG13_2P_512x32_c2_bm_bist)
       Layer: Metal2
         Cumulative area ratio:  238.61
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

The net ties an unused BIST input of a staging SRAM low. Its tie cell lay
240 um east and 235 um south of the pin, and the router ran 235 um of
Metal2 along the SRAM's edge straight into the pin. Each round placed a
diode beside the pin, but the router joined the diodes through Metal3, so
none of them shares the pin's Metal2 and the ratio on Metal2 stayed. A
jumper-only repair (``repair_antennas -jumper_only``) inserted nothing.

The cause is the tie cell's place. The ECO now moves every tie cell that
holds a macro pin and lies more than 20 um from it to just outside the
macro edge nearest the pin, before its legalizer (flow/orkney/tie_cells.tcl,
hook ECO_PLACE_TCL). On this database it moved 486 tie cells, those of the
staging SRAMs' BIST and control inputs and of the partitions' tied inputs,
and after legalizing none lay more than 20 um from its pin. No other cell
moved more than 7.9 um.

The ECO was then run again from the same routed database with the new
hook. The trunk and layer figures repeat, and the staging SRAMs' pins are
clean, but after five rounds (92, 9, 2, 1 and 2 nets) one other net was
left:

.. code-block:: text

   Net: px_data[50]
     Pin:   hold24672/A (sg13g2_dlygate4sd3_1)
       Layer: Metal4
         Cumulative area ratio:  317.74
         Required ratio:  200.00 (Cumulative area) (VIOLATED)

Each round's reroute moves wires of nets that the round did not repair,
and at the top that pushed one more net over in the last round both
times, while Release 1.0 ended clean in its fifth (134, 13, 2, 1 and 0
nets, orkney run 35). The ECO now runs up to ten rounds. A level that is
clean sooner stops where it did before, so the partition, which needs
fewer rounds, is not changed by it. The ratio margin stays at 10%. The
second ECO was not run again with ten rounds, and neither ECO was
finished to a signed-off layout.

The next table gives the figures of the runs.

=========================================  =============  =============  =============
Figure                                     Run 35         Run 37, ECO 1  Run 37, ECO 2
=========================================  =============  =============  =============
Signal nets above Metal5, after the ECO    0              0              0
Trunk wire on TopMetal1 and TopMetal2      0.0%           96.1%          96.1%
Tie cells moved beside macro pins          none           none           486
Nets in each antenna round                 134 13 2 1 0   137 12 1 1 1   92 9 2 1 2 1
Antenna violations after the ECO           0              1              1
ECO session, slow, setup                   +0.400 ns      +0.403 ns      +0.353 ns
ECO session, slow, hold                    +0.069 ns      +0.134 ns      +0.110 ns
=========================================  =============  =============  =============

The ECO session's figures come from its own extraction with the slow
corner alone. They are not sign-off figures.
