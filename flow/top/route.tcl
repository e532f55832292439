# Top detailed route

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/corners.tcl

# Read the global routes and the constraints that follow the trees
read_db $::env(RESULTS_DIR)/5_1_global_route.odb
source $::env(FLOW_DIR)/tree_constraints.tcl
source $platform/setRC.tcl
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill the rows before routing
# The decap cells carry M1 shapes, so they go in first and the router keeps its wires clear of them.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Route on M2 to M7
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Check antennas
# The ASAP7 technology LEF states no antenna rules and the kit has no diode cell, so the check can only
# show that nothing is found.
set antenna_violations [check_antennas -report_file $::env(REPORTS_DIR)/route_antennas.rpt]
puts "route: $antenna_violations antenna violations"

write_db $::env(RESULTS_DIR)/5_route.odb
puts "route: wrote $::env(RESULTS_DIR)/5_route.odb"
