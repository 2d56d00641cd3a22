# btb_top global routing layers

# Reserve a quarter of each layer below M7 for the detailed router
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25

# Leave M7 whole, because over the banks it is the only layer
set_global_routing_layer_adjustment M7 0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
