# Flow constraints after the clock tree

# Read the constraints again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en, so that the shift paths from QN to SI get hold repair
unset_case_analysis [get_ports scan_en]

# Free test_mode too. Held constant, its net carries no transition, so repair never saw its slew;
# sign-off found its long repeater chain to the eight slices up to 113 ps over the 320 ps limit.
unset_case_analysis [get_ports test_mode]

# Repair hold from the data inputs once, on the extracted wires of the routed layout. Their budgets
# count from the clock pin nearest the mean arrival, which each stage picks anew on its own wires;
# hold cells put in for the picks of the tree and global route stages stayed and came to 366 ps of
# delay at SS on some desc1 inputs, which sign-off then read as setup misses (run top_route_6).
if {![info exists ::repair_input_hold] || !$::repair_input_hold} {
  set_false_path -hold -from [get_ports $deferred_hold_inputs]
}

# Leave setup on the shift paths to the shift mode, where they have 10 ns. Timed here at 1 GHz with
# scan_en free, they would only draw setup repair away from the functional paths.
set_false_path -setup -through [get_pins */SI]
set_false_path -setup -to [get_pins u_slice*/scan_in*]

# Time the slices' scan outputs to the scan_out ports at the shift mode's budget, which the
# functional constraints leave out. A slice's last lock-up latch launches its scan_out on the
# falling edge, and shift mode puts 40% of its 10 ns period outside, so the path has 1 ns after
# the falling edge. At this 1 ns clock that is an output delay of -500 ps; the hold side moves by
# the same amount.
unset_path_exceptions -to [get_ports scan_out*]
set on_clk [at_mean_arrival clk]
set_output_delay {*}$on_clk -max -500 [get_ports scan_out*]
set_output_delay {*}$on_clk -min -500 [get_ports scan_out*]

# Repair hold from the data inputs against a reference pin that much earlier, where a stage asks it
# Sign-off picks the reference pin of each corner on its own extraction. On the trunk's first layout
# its pin at FF came 10.1 ps later than the flow's, and desc1_data[118] missed hold by 1.7 ps
# (run top_signoff_5), with the flow's own figure at +12.6 ps.
if {[info exists ::input_hold_margin] && [info exists ::repair_input_hold] && $::repair_input_hold} {
  set_input_delay {*}$on_clk -min [expr {-$::input_hold_margin}] [get_ports $deferred_hold_inputs]
}
