# ============================================================================
# fastroute.tcl               Top global routing layers and capacity
# ============================================================================

# The top's logic is sparse but beside the staging SRAMs, whose pins every
# FIFO net must leave through the gap between them. The partition's reserve
# on Metal2 and Metal3 overflowed there, so the top keeps less in hand.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.25
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
