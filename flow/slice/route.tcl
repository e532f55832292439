# Slice detailed route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set corners $repair_corners
source $flow_dir/corners.tcl
set out $::env(SLICE_OUT)
set reports $out/reports
file mkdir $reports

# Read the global routes and the constraints that follow the tree
read_db $out/4_1_global_route.odb
set mode func
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Fill the rows before routing
# The decap cells carry M1 shapes, so they go in first and the router keeps its wires clear of them.
filler_placement $filler_masters
global_connect
check_placement -verbose

# Route on M2 to M6
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Check antennas
# The ASAP7 technology LEF states no antenna rules and the kit has no diode cell, so nothing can be
# repaired. The check runs to show that.
set antenna_violations [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $antenna_violations antenna violations"

write_db $out/4_route.odb
puts "route: wrote $out/4_route.odb"
