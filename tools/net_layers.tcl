# Layer range of single nets

# Hold the nets to a layer range, which global and detailed routing keep to
# except on the way into a pin. The range is kept in the database, so the
# later stages and a routed repair keep to it too.
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
