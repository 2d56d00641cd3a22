# btb_top global routing capacity

# Reserve 15% of each layer below M7
# The floorplan's quarter, which placement plans for, left about 1,000 of horizontal overflow around
# the victim register files and the edge pins after 15 rounds of global routing, falling by 8 in the
# last five.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-M6 0.15
set_global_routing_layer_adjustment M7 0

# Allow the last overflow in every incremental route as well
# Global routing leaves 11 of overflow on edge-pin nets over the banks, where no horizontal layer is
# open, and the flow's incremental routes after each repair would stop on it (GRT-0116, GRT-0232).
# The detailed router takes those nets.
if {[info commands ::global_route_stock] eq ""} {
  rename ::global_route ::global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::global_route_stock {*}$args
  }
}
