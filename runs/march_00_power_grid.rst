.. ============================================================================
.. march_00_power_grid.rst     march power grid at floorplan, bring-up
.. ============================================================================

=====================================
march run 0: power grid at floorplan
=====================================

The flow was brought up before the RTL was complete, on a scratch netlist
with the partition's ports and four banks, kept outside the repository.
Two faults of the power grid script showed there, and neither depends on
the netlist.

First, the core grid had Metal5 stripes beside the TopMetal1 straps, and the
grid generator could not join every Metal1 rail.

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (2.4000, 241.7000) - (1433.7600, 257.2600) on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Each horizontal Metal5 stripe lay over rails of the other net and blocked
their via stacks to TopMetal1 along the whole width. Metal5 now carries
supply only in the banks' macro grid, where it crosses their Metal4 pins.

Second, with that fixed the step ran for 43 minutes and grew to 35 GB before
it was stopped. The grid script called pdngen itself, and the flow's step
calls it again after sourcing the script, so the generator worked on a grid
that already existed. The script now only defines the grid.

=======================  ==============  ==============
Figure                   Before          After
=======================  ==============  ==============
Grid step                PDN-0179        passes
Grid step time           over 43 min     1 s
Peak memory              over 35 GB      0.25 GB
=======================  ==============  ==============
