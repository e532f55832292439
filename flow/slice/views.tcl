# Slice timing view of one corner

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set out $::env(SLICE_OUT)
set views $::env(SLICE_VIEWS)
set corner $::env(VIEW_CORNER)
file mkdir $views

# Read this corner alone
# With several corners in one session the fast view takes the slow clock-to-output, which would hide
# hold misses at the top.
set corners [list $corner]
source $flow_dir/corners.tcl
read_db $out/5_final.odb

# Copy the constraints without the driving cell of the inputs
# A view written with it counts the driver into every arc of the model.
set sdc_folder $views/sdc
file mkdir $sdc_folder
foreach file [list $::env(SLICE_SDC) [file join [file dirname $::env(SLICE_SDC)] $design.sdc]] {
  set source [open $file]
  set copy [open $sdc_folder/[file tail $file] w]
  foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*(\S+)} $line -> command] || $command ni $view_sdc_drop} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}

# Read the constraints as they stand after the tree
set mode func
set ::clock_tree_built 1
read_sdc $sdc_folder/[file tail $::env(SLICE_SDC)]
set_propagated_clock [all_clocks]

# Extract the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Write the timing model
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
puts [format "views: %s setup %.1f ps, hold %.1f ps, wrote %s" $corner [worst_slack -max] [worst_slack -min] \
  $views/${design}_$corner.lib]
