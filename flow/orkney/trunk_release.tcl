# ============================================================================
# trunk_release.tcl           Clock trunk back to the detailed router
# ============================================================================

source $::env(FLOW_DIR)/orkney/trunk_route.tcl
release_trunk
