# Top timing ECO on the routed layout
#
# The routed top is timed on extracted wires, which detour over the slices where the spine
# is full, and its remaining setup, hold, slew and clock misses are mended in place: the
# clock trees are evened out on their routed wires, then repair runs on the extracted
# parasitics, the changed nets are routed again and the layout extracted anew, for a few
# rounds. The fillers come out for the repair and go back in after it.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/corners.tcl
set repair_input_hold 1

read_db $::env(RESULTS_DIR)/5_route.odb
run_hook pnr_noise
source $::env(FLOW_DIR)/tree_constraints.tcl
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
define_process_corner -ext_model_index 0 X

# The fillers hold every free site; repair needs them
remove_fillers

# Read the constraints again on extracted wires, so that the port budgets count from the clock pin
# nearest the mean arrival of the routed tree, as sign-off's do. Read before extraction, they counted
# from a pin 45 ps earlier at SS, and the desc1 inputs kept hold cells that sign-off then read as
# setup misses (run top_route_5).
extract_parasitics -ext_model_file $rc_rules
source $::env(FLOW_DIR)/tree_constraints.tcl

# Trim the trunk's branches on the extracted wires
if {$::env(TOP_CLOCK) eq "trunk"} {
  source $::env(FLOW_DIR)/settings_clock.tcl
  source $::env(FLOW_DIR)/clock_trim.tcl
}

# Even out the routed clock trees
if {![run_hook pnr_routed_tree]} {
  puts "eco: no routed tree evening without the router's own command"
}

# Repair on the extracted wires and route the changes
if {![run_hook pnr_routed_repair]} {
  extract_parasitics -ext_model_file $rc_rules
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
  with_hold_cells {
    repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization \
      -max_buffer_percent $hold_buffer_percent
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1
}

# Fill again, and check the legality of the cells and the router's rules
filler_placement $filler_masters
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_2_eco.odb
puts "eco: wrote $::env(RESULTS_DIR)/5_2_eco.odb"
