# Top synthesis with the slice as a black box

if {[llength $argv] < 3} {
  error "usage: synth_fsr_top.tcl OUT_DIR SDC RTL_FILE..."
}
lassign $argv out sdc
set files [lrange $argv 2 end]
set macros {}
source [file join [file dirname [info script]] synth_common.tcl]

# Read and constrain
read_rtl -top fsr_top -blackbox fsr_slice {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
write_netlist $out/fsr_top.v
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_cell_report $out/counts.txt
