# Slice stage report

set reports $out/reports
file mkdir $reports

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

# Write the worst paths of each group at each corner
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/${stage}_hold_$corner.rpt
}
report_clock_skew > $reports/${stage}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Sum the cell area without fillers and taps
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cell_count
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# Print one line a corner and keep it for the run table
set summary [open $reports/${stage}_summary.txt w]
foreach corner $corners {
  set line [format "%-6s %-3s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %8.1f ps, %d cells %.0f um2" \
    $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] $cell_count $cell_area]
  puts "report: $line"
  puts $summary $line
}
close $summary
report_design_area
puts [format "report: %s core %.0f um2, cells without fill %.0f um2" $stage $core_area $cell_area]
puts "report: paths in $reports/${stage}_*.rpt"
