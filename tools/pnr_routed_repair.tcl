# Timing repair on the routed top

# Repair setup, slew and load on extracted parasitics, route the changes in detail and extract
# again, for some rounds; a round that loses is undone. Hold comes after, with the delay cells free.
set routed_repair_args [list -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -extract_args [list -ext_model_file $rc_rules] \
  -repair_args [list -max_utilization $max_utilization] \
  -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin] \
  -hold_args [list -max_utilization $max_utilization -max_buffer_percent $hold_buffer_percent] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed]]
repair_routed_timing {*}$routed_repair_args -skip_hold
source $::env(FLOW_DIR)/tree_constraints.tcl
with_hold_cells {
  repair_routed_timing {*}$routed_repair_args
}
