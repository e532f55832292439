# Flow checks on a saved database

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/../slice/settings.tcl
source $flow_dir/read_libraries.tcl
read_db $::env(FLOW_CHECK_DB)
set sdc_messages [with_output_to_variable sdc_output { read_sdc $::env(FLOW_CHECK_SDC) }]
set sdc_messages $sdc_output
source $flow_dir/flow_checks.tcl
