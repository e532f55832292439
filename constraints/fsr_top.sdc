# Top constraints

# Units are ps and fF. The mode file sets mode to func, shift or mbist.
if {![info exists mode]} {
  set mode func
}

# Clocks
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
set tck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# Mode pins
# Scan enable and test mode are static in every mode: both 1 while shifting, both 0 otherwise
set test_value [expr {$mode eq "shift" ? 1 : 0}]
set_case_analysis $test_value [get_ports {scan_en test_mode}]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]

# MAC 0 and MAC 1 descriptors, 500 ps outside
set desc_inputs [get_ports {desc0_valid desc0_data* desc1_valid desc1_data*}]
set desc_outputs [get_ports {desc0_ready desc1_ready}]
set_input_delay {*}$on_clk -max 500 $desc_inputs
set_input_delay {*}$on_clk -min 0 $desc_inputs
set_output_delay {*}$on_clk -max 500 $desc_outputs
set_output_delay {*}$on_clk -min 0 $desc_outputs

# Report stream, 400 ps outside
set rpt_outputs [get_ports {rpt_tvalid rpt_tdata* rpt_tlast}]
set_input_delay {*}$on_clk -max 400 [get_ports rpt_tready]
set_input_delay {*}$on_clk -min 0 [get_ports rpt_tready]
set_output_delay {*}$on_clk -max 400 $rpt_outputs
set_output_delay {*}$on_clk -min 0 $rpt_outputs

# Core reset
# rst_n asserts asynchronously at the reset synchronizer, so its path is bounded rather than timed to clk
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# TAP on tck, 40% of the period outside
# tdo changes on the falling edge and is sampled on the next rising edge.
set tap_outside [expr {0.4 * $tck_period}]
set on_tck [at_mean_arrival tck]
set_input_delay {*}$on_tck -max $tap_outside [get_ports {tms tdi}]
set_input_delay {*}$on_tck -min 0 [get_ports {tms tdi}]
set_output_delay {*}$on_tck -max $tap_outside [get_ports tdo]
set_output_delay {*}$on_tck -min 0 [get_ports tdo]

# TAP reset
# trst_n clears the TAP asynchronously, so its path is bounded rather than timed to tck
set_max_delay $tap_outside -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# Scan ports on clk, 40% of the period outside
set scan_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$on_clk -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$on_clk -min 0 [get_ports scan_in*]
set_output_delay {*}$on_clk -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$on_clk -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
  # scan_en is 0 in this mode, so scan_out carries no data and nothing samples it
  set_false_path -to [get_ports scan_out*]

  # scan_in reaches only SI pins, which scan_en = 0 deselects in this mode, so its setup at this
  # clock is not needed. The equivalence check holds scan_en at 0 and proves every register equal to
  # the RTL, which has no scan path, so no register depends on scan_in here. Hold stays timed, as in
  # the shift mode.
  set_false_path -setup -from [get_ports scan_in*]

  # The lock-up latches pass each top chain on to a slice's scan_in, whose flops select no SI input
  # with scan_en at 0. The top's equivalence run holds these pins at their tied value and proves
  # the design equal to the RTL, so their setup at this clock is not needed either.
  set_false_path -setup -to [get_pins u_slice*/scan_in*]
}
