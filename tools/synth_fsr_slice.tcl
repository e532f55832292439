# Slice synthesis

if {[llength $argv] < 3} {
  error "usage: synth_fsr_slice.tcl OUT_DIR SDC RTL_FILE..."
}
lassign $argv out sdc
set files [lrange $argv 2 end]
set macros {fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64}
source [file join [file dirname [info script]] synth_common.tcl]

# Read and constrain
read_rtl -top fsr_slice {*}$files
read_sdc -read_dir /opt/signoff $sdc

# Build
synthesize -stages $out/stages
write_netlist $out/fsr_slice.v
write_register_record $out/registers.tsv

# Report
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_cell_report $out/counts.txt
