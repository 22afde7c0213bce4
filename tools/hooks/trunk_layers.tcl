# The PCLK trunk's nets, named in trunk_nets, keep to Metal4 and Metal5. The
# database keeps the layers with the nets, the global router lays them there,
# and laypnr's placement and global-route estimates price each net on them.
set_net_routing -layers Metal4-Metal5 [get_nets $trunk_nets]
