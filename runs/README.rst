.. ============================================================================
.. README.rst                  Flow runs of Orkney-SVR
.. ============================================================================

==================
Orkney-SVR runs
==================

The table runs.csv lists the flow runs in order, with a record beside it of
each run that decided something. The last two rows come from the CI steps
run once from a clean tree, which took 11 minutes on 8 threads. Timing
figures are read by the project's timing report at the slow corner in
functional mode, with 5% OCV, 0.25 ns setup and 0.05 ns hold uncertainty and
placement parasitics, before the clock tree. They rest on estimated
parasitics, and at the top on the partition's placement-based timing views,
so they are estimates. Hold is not repaired before the tree. Scan is not
inserted yet, so the figures leave out the scan flops' own delay, about
0.18 ns a path at the slow corner on this kit.

The columns are listed in the next table.

==========  ===============================================================
Column      Content
==========  ===============================================================
run         level and number
stage       last flow stage reached
wns_ns      worst setup slack
tns_ns      total negative setup slack
hold_ns     worst hold slack
overflow    the global placer's estimate of routing overflow
drc         router violations, empty before detailed routing
area_um2    design area at global placement, macros included
record      the run's record
==========  ===============================================================

The worst paths and pictures of the placed levels are in this folder as
well (worst_paths_march.txt, worst_paths_orkney.txt, march.png,
orkney.png).
