# Flat clock tree report

# Count the clock figures out of bounds
# They are judged by make flat-clock, apart from the session's timing verdict.
set clock_failures 0
proc clock_fail {reason} {
  incr ::clock_failures
  puts "flat_clock: FAIL $reason"
}

# Take the bounds from the clock check of each level, where they are derived
set bounds_file scripts/check_clock.tcl
set stream [open $bounds_file]
set bounds_text [read $stream]
close $stream
if {![regexp -line {^set insertion_bound_ps ([0-9.]+)$} $bounds_text -> insertion_bound_ps]
    || ![regexp -line {^set skew_bound_ps ([0-9.]+)$} $bounds_text -> skew_bound_ps]} {
  give_up "no insertion or skew bound in $bounds_file"
}
puts "flat_clock: bounds from $bounds_file, $insertion_bound_ps ps insertion and $skew_bound_ps ps skew"

# Collect the register and SRAM clock pins of clk
set clock_name clk
set clock [get_clocks $clock_name]
set clock_pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
set sram_count 0
foreach macro $macro_masters {
  foreach sram [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $sram] {
      if {[get_property $pin name] in $macro_clock_pins
          && $clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend clock_pins $pin
        incr sram_count
      }
    }
  }
}
puts "flat_clock: [llength $clock_pins] clock pins of $clock_name, $sram_count of them on SRAMs"

# Sort the latest rising arrival at each pin by owner
# A pin behind a clock inverter takes its rising edge from the falling source edge, half a period late, and
# sees the falling edge first. Take the half period off where the fall arrives first. The flat tree is longer
# than half a period at 1 GHz, so the test on the arrival alone would not serve here.
set half_period [expr {[get_property $clock period] / 2.0}]
set owners [linsert $slices 0 fsr_top]
set arrivals [dict create]
foreach owner $owners {
  dict set arrivals $owner {}
}
set unclocked 0
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival] || ![string is double -strict $fall]} {
    incr unclocked
    continue
  }
  if {$fall < $arrival} {
    set arrival [expr {$arrival - $half_period}]
  }
  dict lappend arrivals [owner_of [get_full_name $pin]] $arrival
}
if {$unclocked} {
  clock_fail "$unclocked clock pins of $clock_name have no arrival"
}

# Print insertion and skew for each owner and for the whole tree
# The clock's arrival at each slice's pin is given too, so that the slice's own share can be read off.
set clock_report [open $reports/clock.rpt w]
set header [format "%-8s %7s %9s %9s %9s %9s" owner pins "pin ps" "min ps" "max ps" "skew ps"]
puts $clock_report $header
puts "flat_clock: $header"
set all_arrivals {}
foreach owner $owners {
  set times [dict get $arrivals $owner]
  if {[llength $times] == 0} {
    clock_fail "$owner has no clock pin of $clock_name with an arrival"
    continue
  }
  lappend all_arrivals {*}$times
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set pin_arrival -
  if {$owner in $slices} {
    set pin_arrival [format %.1f [get_property [get_pins $owner/$clock_name] arrival_max_rise]]
  }
  set line [format "%-8s %7d %9s %9.1f %9.1f %9.1f" $owner [llength $times] $pin_arrival $low $high [expr {$high - $low}]]
  puts $clock_report $line
  puts "flat_clock: $line"
}
if {[llength $all_arrivals] == 0} {
  close $clock_report
  give_up "no clock pin of $clock_name has an arrival"
}
set low [tcl::mathfunc::min {*}$all_arrivals]
set high [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$high - $low}]
set line [format "%-8s %7d %9s %9.1f %9.1f %9.1f" all [llength $all_arrivals] - $low $high $skew]
puts $clock_report $line
close $clock_report
puts "flat_clock: $line"

# Judge the whole tree
if {$high > $insertion_bound_ps} {
  clock_fail [format "%s insertion %.1f ps over %.0f ps" $clock_name $high $insertion_bound_ps]
}
if {$skew > $skew_bound_ps} {
  clock_fail [format "%s skew %.1f ps over %.0f ps" $clock_name $skew $skew_bound_ps]
}
if {$clock_failures == 0} {
  puts "flat_clock: PASS, $clock_name within $insertion_bound_ps ps insertion and $skew_bound_ps ps skew"
} else {
  puts "flat_clock: FAIL, $clock_failures figures of $clock_name out of bounds"
}
