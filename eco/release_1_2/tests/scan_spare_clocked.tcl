#!/usr/bin/env tclsh
# Top scan case: a spare scan flop put on the clock and left off the chains

if {[llength $argv] != 2} {
  puts stderr "usage: scan_spare_clocked.tcl NETLIST CLOCKED_NETLIST"
  exit 2
}
lassign $argv source target

set in [open $source]
set text [read $in]
close $in

# Take the clock net of the first scan flop that is no spare
if {![regexp {\n\s*SDFH\w*\s+(?!\\?eco\d+_spare)\S+\s*\(\s*\.CLK\(([^()]+)\)} $text -> clock]} {
  puts "scan_spare_clocked: no scan flop on a clock in $source"
  exit 1
}
set clock [string trim $clock]

# Move the first spare flop's clock pin onto it
if {![regexp -indices {\n\s*SDFH\w*\s+\\?(eco\d+_spare\w+)\s*\(\s*\.CLK\(([^()]+)\)} $text -> name pin]} {
  puts "scan_spare_clocked: no spare scan flop in $source"
  exit 1
}
set spare [string range $text {*}$name]
set text [string replace $text {*}$pin $clock]

set out [open $target w]
puts -nonewline $out $text
close $out
puts "scan_spare_clocked: $spare clocked by $clock in $target"
