#!/usr/bin/env tclsh
# X check case: the slice reset register tied inactive

if {[llength $argv] != 2} {
  puts stderr "usage: xcheck_reset_tied.tcl NETLIST BROKEN_NETLIST"
  exit 2
}
lassign $argv source target
set in [open $source]
set text [read $in]
close $in

# Tie the D pin of the flop that registers rst_n to 1, so the core never sees a reset
set pattern {(\n\s*DFF\w+\s+(\S+)\s*\([^;]*\.D\()\s*rst_n\s*(\))}
if {![regexp $pattern $text -> - register]} {
  puts "xcheck_reset_tied: no flop takes rst_n on its D pin in $source"
  exit 1
}
regsub $pattern $text "\\11'b1\\3" text

set out [open $target w]
puts -nonewline $out $text
close $out
puts "xcheck_reset_tied: wrote $target with $register fed from 1'b1 instead of rst_n"
