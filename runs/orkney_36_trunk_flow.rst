.. ============================================================================
.. orkney_36_trunk_flow.rst    orkney run 36, trunk routing in the flow
.. ============================================================================

=================================================
orkney run 36: trunk on the top metals in the flow
=================================================

Run 36 took the two global routes of run 34 into the flow. The tree stage
ends by routing the 18 trunk nets alone on TopMetal1 and TopMetal2 and
holding them as special nets (flow/orkney/post_cts.tcl and
trunk_first.tcl). The global-route stage routes the rest on Metal2 to Metal5
and hands the trunk back to the detailed router, with the block's range
raised to TopMetal2 (trunk_release.tcl). The run started from the
placement of orkney run 35 on march run 11, with 8 threads, and stopped
after the routing stage. The ECO stage's new hooks were not run.

The global-route stage, a session of its own, routed 36,301 nets (the
trunk held out) with no ``EST-0026`` warning, unlike the single session of
run 34. Its repair found 1,337 hold misses against 1,173 in run 35. The
detailed router ended with no violation and put 7,211 um on TopMetal2 and
1,078 um on TopMetal1. The layers check on the routed database
(5_route.odb) then read:

.. code-block:: text

   clock nets on TopMetal1 or TopMetal2                   14
   signal nets above Metal5                                4
         _04460_ TopMetal1
         _11803_ TopMetal1
   clock trunk wire on TopMetal1 or TopMetal2, %        95.7
   FAIL  top routing layers, rules broken: 1

The trunk meets the plan, but with its range at TopMetal2 the detailed
router also took four signal nets onto TopMetal1. The global route's
antenna jumpers were inserted while the range still ended at Metal5, so the
router itself left the guides of those nets. The next step is to keep
TopMetal1 and TopMetal2 closed to signals during detailed routing, for
example by routing obstructions on both layers outside the bands that the
trunk's guides occupy, removed after routing. The same check on the layout
of orkney run 35 (trunk on Metal3) reads 0.0% and fails, as it must.
