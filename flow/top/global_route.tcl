# Top global route

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/corners.tcl

# Read the clock trees and the constraints that follow them
read_db $::env(RESULTS_DIR)/4_cts.odb

# Apply the router's own settings of repair
run_hook pnr_noise
source $::env(FLOW_DIR)/tree_constraints.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
apply_dont_use

# Route signals on M2 to M7 and clocks from M4, leaving M8 and M9 to the supply mesh
# Over a slice the abstract leaves only M7 and the reserved M6 tracks open.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# Keep the tree's nets between tree cells short and on M6 and M7
# Left to the router, they were led round the full spine over the slices, and the arrivals at the
# top's registers spread by 237 ps where the tree stage had 27 ps.
run_hook pnr_clock_routes

# Route, and stop here on any overflow with the congestion report
global_route -congestion_report_file $::env(REPORTS_DIR)/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/tree_constraints.tcl
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on the routed wires, then legalize and route the changed nets again
global_route -start_incremental

# Even out the clock trees on their routed wires, which spread the arrivals by about 180 ps
# against 40 ps on the estimate of the tree stage
run_hook pnr_tree_even
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/global_route_incremental_congestion.rpt
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_1_global_route.odb
write_guides $::env(RESULTS_DIR)/5_1_global_route.guide
puts "global_route: wrote $::env(RESULTS_DIR)/5_1_global_route.odb"

# Report the timing on the global routes
estimate_parasitics -global_routing
set stage groute
source $::env(FLOW_DIR)/stage_report.tcl
