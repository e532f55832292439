#!/usr/bin/env tclsh
# Scan case: a cut chain, a flop left out of shift, two swapped chains

if {[llength $argv] != 4} {
  puts stderr "usage: scan_broken.tcl NETLIST CHAINS_LISTING BROKEN_NETLIST BROKEN_LIST"
  exit 2
}
lassign $argv source listing target broken_list

set in [open $source]
set text [read $in]
close $in

# Read the traced chains: latches and flops in shift order
set in [open $listing]
while {[gets $in line] >= 0} {
  lassign $line - index from inverted length latches flops
  set chain_latch($index) [lindex $latches 0]
  set chain_flops($index) $flops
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
  error "scan_broken: instance $name not found"
}

# Find the connection of one pin with its spaces, because an escaped net name ends at a space
proc pin_range {name pin} {
  global text
  lassign [instance_range $name] start end
  if {![regexp -indices "\\.$pin\\((\[^()\]*)\\)" [string range $text $start $end] -> range]} {
    error "scan_broken: $name has no pin $pin"
  }
  return [list [expr {$start + [lindex $range 0]}] [expr {$start + [lindex $range 1]}]]
}

proc pin_net {name pin} {
  global text
  return [string range $text {*}[pin_range $name $pin]]
}

proc set_pin {name pin net} {
  global text
  set text [string replace $text {*}[pin_range $name $pin] $net]
}

# Cut chain 5 in the middle: its middle flop takes a constant on SI
set flops $chain_flops(5)
set cut [lindex $flops [expr {[llength $flops] / 2}]]
set_pin $cut SI 1'b0
puts "scan_broken: chain 5 cut at $cut, SI tied to 1'b0"

# Leave flop 100 of chain 12 out of shift: its SE is tied low
set held [lindex $chain_flops(12) 100]
set_pin $held SE 1'b0
puts "scan_broken: chain 12 flop $held has SE tied to 1'b0"

# Swap the outputs of chains 2 and 9 at their lock-up latches
set first_net [pin_net $chain_latch(2) Q]
set second_net [pin_net $chain_latch(9) Q]
set_pin $chain_latch(2) Q $second_net
set_pin $chain_latch(9) Q $first_net
puts "scan_broken: lock-up latches $chain_latch(2) and $chain_latch(9) drive each other's scan_out"

set out [open $target w]
puts -nonewline $out $text
close $out
set out [open $broken_list w]
puts $out "2 5 9 12"
close $out
puts "scan_broken: wrote $target, chains 2 5 9 12 broken"
