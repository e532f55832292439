# Clock tree report

set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set macro_clock_pins {clk rclk wclk}

# Bounds on the tree at SS
# The top balances its tree against the slice's insertion delay, and 5% OCV on each side of the boundary
# then costs 10% of that delay as skew between top and slice registers. 300 ps keeps that cost to 30 ps.
set insertion_bound_ps 300.0
# The tightest stage of the slice (the decision stage, about 650 ps at SS, plus 30 ps uncertainty)
# leaves 320 ps. Skew between two registers may take at most a third of it.
set skew_bound_ps 100.0

# Read the tree and time it at SS
puts "check_clock: $level, reading $layout"
read_db $layout
foreach library $::env(CHECK_LIBS) {
  read_liberty $library
}
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the latest arrival of the rising clock at every register and SRAM clock pin
# The arrivals carry the late derate of the constraints, so the skew compares like with like.
set failures 0
puts [format "%-8s %-6s %-9s %6s %9s %9s %9s" level clock sinks count "min ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set register_pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
  set sram_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$clock_name in [get_name [get_property $pin clocks]]} {
          lappend sram_pins $pin
        }
      }
    }
  }
  # A pin behind a clock inverter sees the rising edge half a period late. Take that half period off,
  # which holds while every latency is below half a period.
  set half_period [expr {[get_property $clock period] / 2.0}]
  set all_arrivals {}
  foreach {group pins} [list registers $register_pins srams $sram_pins] {
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival]} {
        incr unclocked
        continue
      }
      if {$arrival >= $half_period} {
        set arrival [expr {$arrival - $half_period}]
      }
      lappend arrivals $arrival
    }
    if {$unclocked} {
      puts "check_clock: $unclocked $group pins of $clock_name have no arrival"
    }
    if {[llength $arrivals] == 0} {
      continue
    }
    lappend all_arrivals {*}$arrivals
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-8s %-6s %-9s %6d %9.1f %9.1f %9.1f" $level $clock_name $group [llength $arrivals] $low $high [expr {$high - $low}]]
  }
  if {[llength $all_arrivals] == 0} {
    puts "check_clock: FAIL, no clock pin of $clock_name has an arrival"
    incr failures
    continue
  }

  # Judge the whole clock against the bounds
  set low [tcl::mathfunc::min {*}$all_arrivals]
  set high [tcl::mathfunc::max {*}$all_arrivals]
  set skew [expr {$high - $low}]
  puts [format "check_clock: %s %s insertion %.1f to %.1f ps, skew %.1f ps" $level $clock_name $low $high $skew]
  if {$high > $insertion_bound_ps} {
    puts [format "check_clock: FAIL %s insertion %.1f ps over %.0f ps" $clock_name $high $insertion_bound_ps]
    incr failures
  }
  if {$skew > $skew_bound_ps} {
    puts [format "check_clock: FAIL %s skew %.1f ps over %.0f ps" $clock_name $skew $skew_bound_ps]
    incr failures
  }
}

# Give the timer's own view of the setup skew too
report_clock_skew -setup

if {$failures} {
  puts "check_clock: FAIL, $level has $failures figures out of bounds"
  exit 1
}
puts "check_clock: PASS, $level within $insertion_bound_ps ps insertion and $skew_bound_ps ps skew"
