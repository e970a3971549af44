# detailed route of revision B2's opened nets, sourced by eco/b2_route.tcl: they go first and give way
# last, so that they keep to their guides' layers and the router moves neighbours only to make room
detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -first_nets [get_nets $::b2_layer_nets] -no_timing -verbose 1
