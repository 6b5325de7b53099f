# Routing layers for placement and global routing
# The capacity reserves for routing are set in global_route.tcl, after
# placement, so that the placer does not inflate the cells for them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
