# Nets kept to a layer range, which both routers keep to.
proc keep_nets_on_layer {nets layer} {
  set_net_routing -layers $layer $nets
}
