# LONG NETS ON THE UPPER LAYERS
# The router's own command keeps a net to a range of layers, and nets behind buffers that the
# repairs add later take the range over.
if {[llength $long_nets]} {
  set_net_routing -layers $::env(LONG_NET_LAYERS) [get_nets $long_nets]
}
