# Cut resistance of the kit

# Give each cut layer the kit's via resistance
# The technology LEF gives the cuts none, so extraction without them read the top's port registers'
# clock 18 ps earlier than sign-off, which extracts with the kit's values (runs/port_skew_1.rst).
set cut_rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set cut_rc_stream [open $cut_rc_file]
set cut_count 0
foreach line [split [read $cut_rc_stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut_name cut_kilohms]} {
    set cut_layer [[ord::get_db_tech] findLayer $cut_name]
    if {$cut_layer eq "NULL"} {
      error "cut_resistance: no cut layer $cut_name in the technology"
    }
    $cut_layer setResistance [expr {$cut_kilohms * 1000.0}]
    incr cut_count
  }
}
close $cut_rc_stream
if {$cut_count == 0} {
  error "cut_resistance: no via resistance in $cut_rc_file"
}
puts "cut_resistance: $cut_count cut layers from $cut_rc_file"
