# The reset tree's nets above its leaves, named in reset_upper_nets, keep to
# Metal4 and Metal5 by the router's per-net layers.
set_net_routing -layers Metal4-Metal5 [get_nets $reset_upper_nets]
