# Layout tool commands for the flow scripts

# Keep nets on a range of layers
# The router's own per-net rule; the wire into each pin may leave the range.
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}
