# ============================================================================
# fastroute.tcl : top global-route layers and their reserves
# ============================================================================

# The channels' horizontal buses run as long straight wires on M4 and M6 and
# cross the slices straight on M7, which the router fills almost whole. M2
# and M3 keep the stock reserve, since they reach the cells' pins.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
