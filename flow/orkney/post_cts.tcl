# ============================================================================
# post_cts.tcl                Top: repair after the tree, then the trunk
# ============================================================================

source $::env(FLOW_DIR)/post_cts.tcl
source $::env(FLOW_DIR)/orkney/trunk_first.tcl
