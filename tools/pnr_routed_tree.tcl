# Clock tree evening on the routed top

# Rebalance the trees on their detailed routes, rerouting and extracting each round. The limits
# are those of the tree stage; a round is kept only if it meets them and holds the worst slack.
repair_clock_tree -max_skew $cts_max_skew -max_slew $cts_max_slew \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer] \
  -extract_args [list -ext_model_file $rc_rules]
