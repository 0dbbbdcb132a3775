# ----------------------------------------------------------------------------
# eco_route.tcl : layers of the nets that an ECO routes
# ----------------------------------------------------------------------------

set_net_routing -layers $::eco_route_layers [get_nets $::eco_layer_nets]
