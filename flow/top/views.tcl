# Top timing view of one corner

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set views $::env(VIEW_OUT)
set corner $::env(VIEW_CORNER)
set work $::env(VIEW_WORK)
file mkdir $views $work

# Read this corner alone, with the slice view of the same corner
# With several corners in one session the fast view takes the slow clock-to-output.
set corners [list $corner]
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]

# Copy the constraints without the driving cells
# A view written with them counts the driver into every arc of the model.
set mode_sdc $::env(SDC_FILE)
set sdc_folder $work/sdc
file mkdir $sdc_folder
foreach file [list $mode_sdc [file join [file dirname $mode_sdc] $design.sdc]] {
  set source [open $file]
  set copy [open $sdc_folder/[file tail $file] w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

# Extract the wires before the constraints, so that the port budgets count from the extracted tree
# The wire values are set as in the finish stage, whose extraction this one repeats.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Read the constraints as they stand after the tree
set ::clock_tree_built 1
read_sdc $sdc_folder/[file tail $mode_sdc]
set_propagated_clock [all_clocks]

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts [format "views: %s setup %.1f ps, hold %.1f ps, wrote %s" $corner [worst_slack -max] [worst_slack -min] \
  $views/${design}_$corner.lib]
