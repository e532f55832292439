# Top stage report

set reports $::env(REPORTS_DIR)
file mkdir $reports

# Write the worst paths and limits at each corner
foreach corner $corners {
  report_checks -corner $corner -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_$corner.rpt
}
report_clock_skew -digits 1 > $reports/${stage}_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

# Print the clock arrival at each slice's clock pins
foreach corner $corners {
  foreach pin [get_pins {u_slice*/clk u_slice*/wrck}] {
    set arrival [get_property $pin arrival_max_rise]
    puts [format "report: %s %s clock arrival %s" $corner [get_full_name $pin] $arrival]
  }
}

# Sum the cell area without fill and taps
set block [ord::get_db_block]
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

# Print one line a corner and keep it for the run table
set summary [open $reports/summary.txt a]
foreach corner $corners {
  set line [format "%-6s %-3s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %8.1f ps, %d cells %.0f um2" \
    $stage $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min] $cell_count $cell_area]
  puts "report: $line"
  puts $summary $line
}
close $summary
puts "report: setup endpoints failing [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
puts "report: paths in $reports/${stage}_*.rpt"
