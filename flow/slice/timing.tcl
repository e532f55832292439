# Slice placed timing

# Estimate the wires of the loaded placement
set reports $out/reports
file mkdir $reports
estimate_parasitics -placement

# Group the paths by where they start and end
set table_banks [get_cells -filter "ref_name == $table_master"]
set heap_banks {}
foreach master $heap_masters {
  lappend heap_banks {*}[get_cells -filter "ref_name == $master"]
}
group_path -name table_read -from $table_banks
group_path -name table_write -to $table_banks
group_path -name heap_read -from $heap_banks
group_path -name heap_write -to $heap_banks
group_path -name input -from [all_inputs]
group_path -name output -to [all_outputs]

# Report the slow corner figures and the worst paths of each group
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 3 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
check_setup -verbose > $reports/place_check_setup.rpt
foreach group {clk table_read table_write heap_read heap_write input output} {
  set paths [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1]
  if {[llength $paths]} {
    puts [format "timing: group %-11s worst slack %8.1f ps" $group [get_property [lindex $paths 0] slack]]
  }
}
puts "timing: reports in $reports"
