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
# Take the routed wires where the level gives them, else estimate them from the placement
# The top's tree is timed routed: its nets run in the full spine, where the placement estimate read
# a fifth of the routed skew.
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {![file readable $::env(CHECK_SPEF)]} {
    puts "check_clock: FAIL, no parasitics $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}

# Measure the latest arrival of the rising clock at every register and SRAM clock pin
# The arrivals carry the late derate of the constraints, so the skew compares like with like.
set failures 0
puts [format "%-8s %-6s %-9s %6s %9s %9s %9s" level clock sinks count "min ps" "max ps" "skew ps"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  # Leave the blocks' clock pins out of the registers: they are counted with the macros below, and a
  # block's pins of other clocks would otherwise join this clock's figures.
  set register_pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }
  # A partition's clock pin is no sink: its registers come later by the partition's own tree, which
  # the top's tree allows for. Its pins are shown apart and left out of the figures.
  set partitions [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : {}}]
  set sram_pins {}
  set partition_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set partition [expr {[[$inst getMaster] getName] in $partitions}]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {$clock_name ni [get_name [get_property $pin clocks]]} {
          continue
        }
        if {$partition} {
          lappend partition_pins $pin
        } else {
          lappend sram_pins $pin
        }
      }
    }
  }
  # A pin behind a clock inverter takes its rising edge from the falling source edge, half a period
  # late, and sees the falling edge first. Take the half period off where the fall arrives first. The
  # top's tree is longer than half a period, so the test on the arrival alone would not serve there.
  set half_period [expr {[get_property $clock period] / 2.0}]
  set all_arrivals {}
  foreach {group pins} [list registers $register_pins macros $sram_pins partitions $partition_pins] {
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set fall [get_property $pin arrival_max_fall]
      if {![string is double -strict $arrival] || ![string is double -strict $fall]} {
        incr unclocked
        continue
      }
      if {$fall < $arrival} {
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
    if {$group ne "partitions"} {
      lappend all_arrivals {*}$arrivals
    }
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
