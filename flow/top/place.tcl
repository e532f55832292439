# Top placement

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/2_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# Fix the spine repeaters, and the port registers in the end blocks
source $::env(FLOW_DIR)/repeaters.tcl
source $::env(FLOW_DIR)/port_registers.tcl

# Spread the top's cells over the spine, channels and end blocks
global_placement -timing_driven -density $place_density -routability_max_inflation_ratio $place_max_inflation
release_port_registers
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/3_1_global_place.odb
write_def $::env(RESULTS_DIR)/3_1_global_place.def

# Repair slew and load, then legalize
repair_design
detailed_placement
improve_placement
check_placement -verbose
estimate_parasitics -placement
write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def

# Report the fill of the top's own rows and placed timing at SS
set block [ord::get_db_block]
set cell_area 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  incr cell_count
}
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy]}]
}
set dbu [$block getDbUnitsPerMicron]
puts [format "top cells: %d, %.0f um2 in %.0f um2 of rows, %.1f%%" $cell_count \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max -digits 1
report_tns -digits 1
puts "violating setup endpoints: [sta::endpoint_violation_count max]"
