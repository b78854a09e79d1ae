# Steps that the flow's scripts reach through these procedures, written with
# laypnr's own commands.

# routing layers of some nets, which the global and detailed routers keep
proc keep_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair on the routed layout: slew and load limits, timing and hold on
# extracted wires, then route and extract again, and a round that makes
# things worse is undone.
proc repair_routed {hold_margin limit_margin rules bottom top} {
  repair_routed_timing -hold_margin $hold_margin \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top]
}
