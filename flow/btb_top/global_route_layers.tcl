# btb_top global routing capacity

# Reserve 15% of each layer below M7
# The floorplan's quarter, which placement plans for, left about 1,000 of horizontal overflow around
# the victim register files and the edge pins after 15 rounds of global routing, falling by 8 in the
# last five.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.15
set_global_routing_layer_adjustment M7 0
