#!/usr/bin/env tclsh
# Floorplan case: a pin off the spine edge

# Read the placed DEF
if {[llength $argv] != 2} {
  error "usage: floorplan_moved_pin.tcl PLACED.def BROKEN.def"
}
lassign $argv source target
set in [open $source]
set text [read $in]
close $in

# Find the die height
regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $text -> die_width die_height

# Move lane0_valid to the middle of the left edge, facing east
set pattern {(- lane0_valid \+ NET lane0_valid[^;]*\+ PLACED \( )\d+ \d+( \) )N ;}
set moved [regsub $pattern $text "\\1 42 [expr {$die_height / 2}]\\2E ;" text]
if {$moved != 1} {
  error "floorplan_moved_pin: lane0_valid not found in $source"
}

# Write the copy
set out [open $target w]
puts -nonewline $out $text
close $out
puts "floorplan_moved_pin: wrote $target with lane0_valid on the left edge"
