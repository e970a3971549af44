# signal and clock layers
# M8 and M9 carry the supply mesh alone, and clocks stay off M2 and M3, where the cells' pins crowd
set_routing_layers -signal M2-M7 -clock M4-M7

# layer adjustments
# demand after the tree is highest on M4 and M6 (36 to 44%), where the crossbar and allocator nets
# run to the spine, and lowest on M2, M5 and M7 (12 to 27%), and the only overflow lay on M4 beside
# the via stacks of the M5 straps over the allocator; M4 to M7 therefore keep more of their tracks,
# and M2 and M3 give up more to leave the detailed router room at the cells' pins
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.15
set_global_routing_layer_adjustment M7 0.10
