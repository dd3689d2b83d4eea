# Net layer ranges

# Keep the named nets on the range, with the router's own command
set_net_routing -layers $net_layer_range $net_layer_nets
