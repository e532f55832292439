# Read-back check of a written mode SDC

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set sdc $::env(VIEW_SDC)
set parasitics $::env(VIEW_PARASITICS)

# Read every corner with its extracted wires
set corners {ss tt ff}
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(VIEW_DB)
set design [[ord::get_db_block] getName]
foreach corner $corners {
  read_spef -corner $corner $parasitics/${design}_$corner.spef
}

# Refuse any file that the SDC would source
# A hand-off SDC must stand alone, so a helper that it sources is a failure even where it exists.
rename source plain_source
proc source {args} {
  error "sources [lindex $args end]"
}

# Read the SDC alone, keeping what the timer says about it
puts "sdc check: reading $sdc"
set failed [catch {with_output_to_variable messages {read_sdc $sdc}} reason]
rename source {}
rename plain_source source
puts -nonewline $messages

# Stop on an error or a warning, which is how an unmatched name or a wrong unit shows
set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR)[^\n]*} $messages]
if {$failed} {
  error "sdc check: $sdc fails ($reason) [lindex $warnings 0]"
}
if {[llength $warnings]} {
  error "sdc check: $sdc gives [llength $warnings] warnings, first: [lindex $warnings 0]"
}
set commands 0
set file [open $sdc]
foreach line [split [read $file] "\n"] {
  if {[regexp {^[a-z_]+} $line]} {
    incr commands
  }
}
close $file
puts "sdc check: $commands commands read without a warning"

# Compare the slack of each corner with the session that wrote the SDC
set file [open $::env(VIEW_FIGURES)]
set figures [read $file]
close $file
set mismatches 0
foreach corner $corners {
  lassign [dict get $figures $corner] setup hold
  set read_setup [worst_slack -corner $corner -max]
  set read_hold [worst_slack -corner $corner -min]
  set state same
  if {abs($read_setup - $setup) > 0.05 || abs($read_hold - $hold) > 0.05} {
    set state DIFFERENT
    incr mismatches
  }
  puts [format "sdc check: %s setup %.1f ps (written with %.1f), hold %.1f ps (written with %.1f), %s" \
    $corner $read_setup $setup $read_hold $hold $state]
}
if {$mismatches} {
  error "sdc check: $sdc times $mismatches corners unlike the constraints it was written from"
}
puts "sdc check: $sdc stands alone"
