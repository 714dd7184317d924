# ============================================================================
# trunk_open.tcl              Top metals opened after the trunk is routed
# ============================================================================

source $::env(FLOW_DIR)/orkney/trunk_route.tcl
open_top_metals
