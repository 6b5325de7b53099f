# Global routing layers and their capacity

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal2 gives up most of its capacity to pin access and the vias down to
# Metal1, so the global router is told it has less there. Metal3 is the only
# horizontal layer for signals in the tile, since Metal5 belongs to the grid,
# and keeps nearly all of its capacity.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15
