# Flow constraints after the clock tree

# Read the constraints again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Free scan_en, so that the shift paths from QN to SI get hold repair
unset_case_analysis [get_ports scan_en]

# Leave setup on the shift paths to the shift mode, where they have 10 ns. Timed here at 1 GHz with
# scan_en free, they would only draw setup repair away from the functional paths.
set_false_path -setup -through [get_pins */SI]
set_false_path -setup -to [get_pins u_slice*/scan_in*]
