# Slice timing repair on the routed layout

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set corners $repair_corners
source $flow_dir/corners.tcl
set out $::env(SLICE_OUT)

# Read the routed slice and the constraints that follow the tree
read_db $out/4_route.odb
set mode func
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
define_process_corner -ext_model_index 0 X

# Time the extracted wires
# Gated leaves routed on the lower layers arrive later than the tree's estimate, so copies between
# registers of two clock gates lost up to 22 ps of hold after routing.
# The extraction is written and read back, so that every corner of the session takes it.
extract_parasitics -ext_model_file $rc_rules
write_spef $out/4_2_eco_before.spef
read_spef $out/4_2_eco_before.spef
puts [format "eco: before repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Repair setup, then hold, and route the changed nets
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Fill again and time the new wires
filler_placement $filler_masters
global_connect
check_placement -verbose
extract_parasitics -ext_model_file $rc_rules
write_spef $out/4_2_eco_after.spef
read_spef $out/4_2_eco_after.spef
puts [format "eco: after repair, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

write_db $out/4_2_eco.odb
puts "eco: wrote $out/4_2_eco.odb"
