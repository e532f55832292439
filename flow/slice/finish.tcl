# Slice finish

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set corners $repair_corners
source $flow_dir/corners.tcl
set out $::env(SLICE_OUT)
set reports $out/reports
file mkdir $reports

# Read the routed slice and the constraints that follow the tree
read_db $out/4_2_eco.odb
set mode func
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Check cells, supplies and wires
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/final_grid_$net.rpt
}
drt::check_drc -output_file $reports/final_drc.rpt
set drc_report [open $reports/final_drc.rpt]
set route_violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "finish: $route_violations router violations"

# Write the layout before extraction, which drops the router's patches
write_db $out/5_final.odb
write_def $out/5_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $out/5_final.v
puts "finish: wrote $out/5_final.odb, .def and .v"

# Extract the wires and time the layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out/5_final.spef
read_spef $out/5_final.spef
set stage final
source $flow_dir/stage_report.tcl
