# Routed top extraction for the clock check

# Read the routed layout
puts "check_clock_extract: reading $::env(CHECK_DEF)"
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

# Give the cuts the kit's via resistance
# The technology LEF gives the cuts none, and the kit's values stand only in its estimate of the wires.
# Extracted without them, or by the router's own extractor, the port registers' clock read 18 to 20 ps
# earlier than on sign-off's wires, so the check extracts the layout here as sign-off does.
set tech [ord::get_db_tech]
set stream [open $::env(CHECK_RC)]
set cuts 0
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kilohms]} {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      puts "check_clock_extract: FAIL, no cut layer $name in the technology"
      exit 1
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "check_clock_extract: %s %.1f ohm a cut" $name [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $stream
if {$cuts == 0} {
  puts "check_clock_extract: FAIL, no via resistance in $::env(CHECK_RC)"
  exit 1
}

# Extract with the kit's rules and write the wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RULES)
write_spef $::env(CHECK_OUT)
puts "check_clock_extract: wrote $::env(CHECK_OUT)"
