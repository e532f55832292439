# Slice constraints

# Units are ps and fF. The mode file sets mode to func, shift or mbist.
if {![info exists mode]} {
  set mode func
}

# Clocks
set clk_period 1000
if {$mode eq "shift"} {
  set clk_period 10000
}
set wrck_period 40000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name wrck -period $wrck_period [get_ports wrck]
set_clock_uncertainty -setup 30 [get_clocks {clk wrck}]
set_clock_uncertainty -hold 8 [get_clocks {clk wrck}]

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

# SRAM macros, typical view only
foreach macro {fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# Slice ports
set on_clk [at_mean_arrival clk]
set on_wrck [at_mean_arrival wrck]

# Lanes, records and reset on clk
# Both ends of each path are registers. The top keeps 60% of the period and the slice 40%.
set clk_outside [expr {0.6 * $clk_period}]
set clk_inputs [get_ports {rst_n lane0_valid lane0_data* lane1_valid lane1_data* out_ready}]
set clk_outputs [get_ports {lane0_credit lane1_credit out_valid out_data* out_last}]
set_input_delay {*}$on_clk -max $clk_outside $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max $clk_outside $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs

# Wrapper serial port on wrck, 40% of the period outside as at the TAP
# wso is selected by selectwir without a register between them, so both budgets and the mux
# share one period.
set wrck_outside [expr {0.4 * $wrck_period}]
set wsp_inputs [get_ports {selectwir shiftwr capturewr updatewr wsi}]
set_input_delay {*}$on_wrck -max $wrck_outside $wsp_inputs
set_input_delay {*}$on_wrck -min 0 $wsp_inputs
set_output_delay {*}$on_wrck -max $wrck_outside [get_ports wso]
set_output_delay {*}$on_wrck -min 0 [get_ports wso]

# Wrapper reset
# wrstn clears the wrapper asynchronously, so its path is bounded rather than timed to wrck
set_max_delay $wrck_outside -ignore_clock_latency -from [get_ports wrstn]
set_false_path -hold -from [get_ports wrstn]

# Scan ports on clk, 40% of the period outside
# scan_out leaves a lock-up latch half a cycle late, so the slice keeps the larger share here.
set scan_outside [expr {0.4 * $clk_period}]
set_input_delay {*}$on_clk -max $scan_outside [get_ports scan_in*]
set_input_delay {*}$on_clk -min 0 [get_ports scan_in*]
set_output_delay {*}$on_clk -max $scan_outside [get_ports scan_out*]
set_output_delay {*}$on_clk -min 0 [get_ports scan_out*]
if {$mode ne "shift"} {
  # scan_en is 0 in this mode, so scan_out carries no data and nothing samples it
  set_false_path -to [get_ports scan_out*]
}

# Crossings between clk and wrck
# The clocks are asynchronous. Each crossing is bounded to one clk period so that the bits of a word
# arrive together, and hold is left to the synchronizers.
foreach {launch capture} {clk wrck wrck clk} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
