# Resolved mode constraints

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set mode_sdc $::env(VIEW_MODE_SDC)
set mode $::env(VIEW_MODE)
set output $::env(VIEW_SDC)
set parasitics $::env(VIEW_PARASITICS)

# Read every corner with its extracted wires
# Each port budget then gets one reference pin that suits all three corners. A session of one
# corner would pick the pin for that corner alone.
set corners {ss tt ff}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $parasitics/${design}_$corner.spef
}

# Read the mode's constraints as they stand after the tree
set ::clock_tree_built 1
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

# Time each corner
set figures [dict create]
foreach corner $corners {
  dict set figures $corner [list [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
  puts [format "mode sdc: %s %s %s setup %.1f ps, hold %.1f ps" $design $mode $corner {*}[dict get $figures $corner]]
}

# Write the constraints as the timer holds them
set written $output.written
write_sdc -no_timestamp -digits 6 $written

# Put the title and units in place of the writer's banner
set time_unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
set capacitance_unit [sta::unit_scale_abbreviation capacitance][sta::unit_suffix capacitance]
set resistance_unit [sta::unit_scale_abbreviation resistance][sta::unit_suffix resistance]
set source [open $written]
set lines [split [read $source] "\n"]
close $source
set first [lsearch -regexp $lines {^[^#]}]
set sdc [open $output w]
puts $sdc "# $design constraints, $mode mode"
puts $sdc "# Times are in $time_unit, capacitances in $capacitance_unit and resistances in $resistance_unit."
puts $sdc "set_units -time $time_unit -capacitance $capacitance_unit -resistance $resistance_unit"
puts -nonewline $sdc [join [lrange $lines $first end] "\n"]
close $sdc
file delete $written

# Keep the slacks for the read-back check
set record [open $::env(VIEW_FIGURES) w]
puts $record $figures
close $record
puts "mode sdc: wrote $output"
