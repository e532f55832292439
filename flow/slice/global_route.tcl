# Slice global route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set corners $repair_corners
source $flow_dir/corners.tcl
set out $::env(SLICE_OUT)
set reports $out/reports
file mkdir $reports

# Read the clock tree and the constraints that follow it
read_db $out/3_cts.odb
set mode func
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Route on M2 to M6, clocks from M4
# The reserved M6 tracks carry routing obstructions from the floorplan, so the router leaves them empty.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}

# Route, and stop here on any overflow
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on the routed wires, then legalize and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_incremental_congestion.rpt
check_placement -verbose

# Report the timing on the global routes
estimate_parasitics -global_routing
set stage groute
source $flow_dir/stage_report.tcl

# Go on to detailed routing only with setup nearly met and hold met
# A run that stops here keeps its database under another name, for reading the paths and congestion.
set setup_wns [worst_slack -corner ss -max]
set hold_wns [tcl::mathfunc::min {*}[lmap corner $corners {worst_slack -corner $corner -min}]]
if {$setup_wns < $route_wns_floor || $hold_wns < 0} {
  write_db $out/4_1_global_route_stopped.odb
  error [format "global_route: setup %.1f ps or hold %.1f ps too far off for detailed routing" $setup_wns $hold_wns]
}
puts [format "global_route: setup %.1f ps, hold %.1f ps, ready for detailed routing" $setup_wns $hold_wns]

write_db $out/4_1_global_route.odb
write_guides $out/4_1_global_route.guide
puts "global_route: wrote $out/4_1_global_route.odb"
