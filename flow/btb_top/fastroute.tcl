# btb_top global routing capacity

# Reserve 15% of each layer below M7 and leave M7 whole
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.15
set_global_routing_layer_adjustment M7 0
