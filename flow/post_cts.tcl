# ============================================================================
# post_cts.tcl                Port budgets on the built tree, then repair
# ============================================================================

# The budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(ORKNEY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
