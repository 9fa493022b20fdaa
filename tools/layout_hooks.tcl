# Layout tool commands for the flow scripts

# Keep nets on a range of layers
# The router's own per-net rule; the wire into each pin may leave the range.
proc keep_nets_on_layers {nets layers} {
    set_net_routing -layers $layers $nets
}

# Repair timing on routed wires
# The layout tool's own loop repairs, routes and extracts again, and undoes a round that
# loses. Margins are in the libraries' time unit (ps).
proc repair_routed {setup_margin hold_margin rules} {
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
}
