# Top clock tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/corners.tcl

# Read the trunk, or the scan placement for the tree built from clk alone
set clock_structure $::env(TOP_CLOCK)
if {$clock_structure eq "trunk"} {
  source $::env(FLOW_DIR)/settings_clock.tcl
  read_db $::env(RESULTS_DIR)/3_trunk.odb
} else {
  read_db $::env(RESULTS_DIR)/3_scan.odb
}

# Apply the router's own settings of repair
run_hook pnr_noise
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# Put a buffer between every switching port and the logic
buffer_ports -inputs -outputs
detailed_placement

# Build the leaf trees below the trunk and balance the branches
if {$clock_structure eq "trunk"} {
  source $::env(FLOW_DIR)/clock_gate_places.tcl
  source $::env(FLOW_DIR)/clock_leaves.tcl
  if {![run_hook pnr_top_leaves]} {
    foreach nets [list $gate_nets $leaf_nets] {
      clock_tree_synthesis -clk_nets $nets -buf_list $cts_buffers -root_buf $cts_root_buffer \
        -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
    }
  }
  source $::env(FLOW_DIR)/tree_constraints.tcl
  set balance_estimate placement
  source $::env(FLOW_DIR)/clock_balance.tcl
}

# Build the trees of clk and tck from their pins
# The slice clock pins are sinks with the insertion delay of their Liberty, so the top's registers
# are clocked about as late as the registers inside the slices.
if {$clock_structure ne "trunk" && ![run_hook pnr_top_cts]} {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}

# Read the constraints that follow the tree
source $::env(FLOW_DIR)/tree_constraints.tcl

# Report the tree before repair
# The constraints are read once more with the wires estimated: the port budgets count from the clock
# pin nearest the mean arrival, and that pin is chosen when the constraints are read.
estimate_parasitics -placement
source $::env(FLOW_DIR)/tree_constraints.tcl

# Order each chain's top flops leaf by leaf, from the latest leaf to the earliest
# Ordered by clock branch before the tree, 4,241 hops crossed leaves, and those between leaves of
# different branches drew about 1,700 hold cells at SI pins. Taken from late to early, every hop
# between leaves is launched no earlier than it is captured.
set scan_chain_record $::env(RESULTS_DIR)/scan_chains.txt
source $::env(FLOW_DIR)/../common/scan_reorder.tcl
detailed_placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load, then setup and hold at both corners
if {$clock_structure ne "trunk"} {
  repair_clock_nets
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
with_hold_cells {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization \
    -max_buffer_percent $hold_buffer_percent
}
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
puts "cts: wrote $::env(RESULTS_DIR)/4_cts.odb"

# Report the timing after the tree
estimate_parasitics -placement
set stage cts
source $::env(FLOW_DIR)/stage_report.tcl
