# Top static IR estimate

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# Give M8 and M9 the resistance that sign-off takes, since the platform leaves them at none
set_layer_rc -layer M8 -resistance $ir_m8_m9_resistance
set_layer_rc -layer M9 -resistance $ir_m8_m9_resistance

# Scale every load to the IR case
set_power_activity -global -activity [expr {$ir_activity * $ir_scale}]
foreach inst [get_cells -filter "ref_name == $slice_cell"] {
  set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$ir_slice_power_mw * $ir_scale / 1000.0}]
}

# Feed each net at its bumps' points
source $::env(FLOW_DIR)/feed_points.tcl
set feed [read_feed_points $::env(BUMPS_FILE)]
set voltage(VDD) $ir_supply
set voltage(VSS) 0.0
foreach net {VDD VSS} {
  set file_name $::env(REPORTS_DIR)/$net.vsrc
  set out [open $file_name w]
  foreach point [dict get $feed $net] {
    puts $out [format "%.3f, %.3f, %.3f, %.3f" {*}$point $m9_width $voltage($net)]
  }
  close $out
  set_pdnsim_net_voltage -net $net -voltage $voltage($net)
  analyze_power_grid -net $net -vsrc $file_name -voltage_file $::env(REPORTS_DIR)/ir_$net.csv
}
