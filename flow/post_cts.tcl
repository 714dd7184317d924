# ============================================================================
# post_cts.tcl                Port budgets on the built tree, then repair
# ============================================================================

# A level may move parts of its tree first (the partition's gated
# branches, flow/march/balance_gates.tcl), ahead of the budgets below.
set balance $::env(FLOW_DIR)/$::env(DESIGN_NAME)/balance_gates.tcl
if {[file exists $balance]} {
  source $balance
}

# The budgets count from the registers' mean clock arrival, which exists
# only once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(ORKNEY_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level with input diodes legalises through their wrapper, which checks
# that each still stands beside its gate (input_diodes.tcl of the level)
set diodes $::env(FLOW_DIR)/$::env(DESIGN_NAME)/input_diodes.tcl
if {[file exists $diodes]} {
  source $diodes
  input_diode_wrap 4_cts
}

repair_timing_helper
detailed_placement
