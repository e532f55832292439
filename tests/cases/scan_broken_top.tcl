#!/usr/bin/env tclsh
# Top scan case: a chain cut between two slice chains, two swapped chains

if {[llength $argv] != 4} {
  puts stderr "usage: scan_broken_top.tcl NETLIST CHAINS_LISTING BROKEN_NETLIST BROKEN_LIST"
  exit 2
}
lassign $argv source listing target broken_list
set cut_chain 13
set swapped_chains {6 27}

set in [open $source]
set text [read $in]
close $in

# Read the traced chains: top lock-up latch and slice chains in shift order
set in [open $listing]
while {[gets $in line] >= 0} {
  lassign $line - index from inverted length latch segments flops
  set chain_latch($index) $latch
  set chain_segments($index) $segments
}
close $in

# Find the text range of one instance statement, its name escaped or not
proc instance_range {name} {
  global text
  foreach form [list "\\$name" $name] {
    set start 0
    while {[set start [string first $form $text $start]] >= 0} {
      set after [expr {$start + [string length $form]}]
      if {[string is space [string index $text $start-1]] &&
          [regexp -start $after {\A\s+\(} $text]} {
        return [list $start [string first ";" $text $start]]
      }
      set start $after
    }
  }
  error "scan_broken_top: instance $name not found"
}

# Find the connection of one pin, from after its opening parenthesis to before the closing one
proc pin_range {name pin} {
  global text
  lassign [instance_range $name] start end
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" [string range $text $start $end] -> range]} {
    error "scan_broken_top: $name has no pin $pin"
  }
  return [list [expr {$start + [lindex $range 0]}] [expr {$start + [lindex $range 1]}]]
}

proc pin_net {name pin} {
  global text
  return [string trim [string range $text {*}[pin_range $name $pin]]]
}

proc set_pin {name pin net} {
  global text
  set text [string replace $text {*}[pin_range $name $pin] $net]
}

# Replace one bit of a bus pin connected by concatenation, whose last element is bit 0
proc set_bus_bit {name pin bit net} {
  global text
  set connection [pin_net $name $pin]
  if {![regexp {^\{(.*)\}$} $connection -> elements]} {
    error "scan_broken_top: $name/$pin is not a concatenation"
  }
  set elements [lmap element [split $elements ","] {string trim $element}]
  set position [expr {[llength $elements] - 1 - $bit}]
  set old [lindex $elements $position]
  lset elements $position $net
  set_pin $name $pin "\{[join $elements {, }]\}"
  return $old
}

# Cut one chain where its first slice chain hands over to its second
lassign [lindex $chain_segments($cut_chain) 1] instance inner
set old [set_bus_bit $instance scan_in $inner 1'b0]
puts "scan_broken_top: chain $cut_chain cut at $instance/scan_in\[$inner\], $old replaced by 1'b0"

# Swap two chains at their top lock-up latches, so each one's top flops feed the other's slices
lassign $swapped_chains first second
set first_net [pin_net $chain_latch($first) Q]
set second_net [pin_net $chain_latch($second) Q]
set_pin $chain_latch($first) Q $second_net
set_pin $chain_latch($second) Q $first_net
puts "scan_broken_top: lock-up latches $chain_latch($first) and $chain_latch($second) drive each other's slice chains"

set out [open $target w]
puts -nonewline $out $text
close $out
set broken [lsort -integer [concat $cut_chain $swapped_chains]]
set out [open $broken_list w]
puts $out $broken
close $out
puts "scan_broken_top: wrote $target, chains $broken broken"
