# ============================================================================
# trunk_first.tcl             Clock trunk routed ahead of the other nets
# ============================================================================

source $::env(FLOW_DIR)/orkney/trunk_route.tcl
route_trunk
