# btb_top global routing layers

# Reserve a quarter of each layer below M7
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.25

# Leave M7 whole
# Over the banks M7 is the only layer, and the north and south pins stand there at every second
# track. With a quarter of M7 reserved too, the global router sent most of those wires sideways over
# the banks on M6, where nothing may run.
set_global_routing_layer_adjustment M7 0

set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
