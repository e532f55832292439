# Top finish

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/corners.tcl
set repair_input_hold 1

# Read the routed top and the constraints that follow the trees
read_db $::env(RESULTS_DIR)/5_2_eco.odb
source $::env(FLOW_DIR)/tree_constraints.tcl
source $platform/setRC.tcl
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves them at none
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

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
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(RESULTS_DIR)/6_final.v
puts "finish: wrote $::env(RESULTS_DIR)/6_final.odb, .def and .v"

# Extract the wires and time the layout at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(RESULTS_DIR)/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(FLOW_DIR)/tree_constraints.tcl
set stage final
source $::env(FLOW_DIR)/stage_report.tcl
