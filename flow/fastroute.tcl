set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Metal1 holds the rails, so it keeps most of its room; with 65% held back on Metal2 as well the first
# global route overflowed by 36,000 tracks
set_global_routing_layer_adjustment Metal1 0.65
set_global_routing_layer_adjustment Metal2-Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
