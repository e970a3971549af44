# routing layers of the nets that revision B2 opens, sourced by eco/b2_map.tcl and eco/b2_route.tcl with
# the nets in ::b2_layer_nets; the routers keep to them as far as they can, and reach pins above them
set_net_routing -layers $::env(MIN_ROUTING_LAYER)-$::env(B2_TOP_LAYER) [get_nets $::b2_layer_nets]
