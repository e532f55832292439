# Hold of the routed top by path class

set setup $::env(CHECK_HOLD_SETUP)
set layout $::env(CHECK_LAYOUT)
set corner ff
set classes {{slice boundary} {port registers} {scan hops} {SRAM inputs} {top registers}}
set listed [expr {[info exists ::env(CHECK_HOLD_PATHS)] ? $::env(CHECK_HOLD_PATHS) : 5}]
puts "check_clock_hold: $setup setup at $corner, reading $layout"

# Time the layout as the flow's last stage does: SS and FF in one session on the router's extraction,
# with the flow's own constraints
if {$setup eq "flow"} {
  source $::env(FLOW_DIR)/settings.tcl
  source $::env(FLOW_DIR)/settings_back_end.tcl
  set corners $repair_corners
  source $::env(FLOW_DIR)/corners.tcl
  set repair_input_hold 1
  read_db $layout
  source $::env(FLOW_DIR)/tree_constraints.tcl
  source $platform/setRC.tcl
  foreach name $corners {
    read_spef -corner $name $::env(CHECK_SPEF)
  }
  source $::env(FLOW_DIR)/tree_constraints.tcl
  set corner_option [list -corner $corner]
}

# Or time it as sign-off does: one corner alone, the committed constraints read on the extracted wires
if {$setup eq "single"} {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_db $layout
  read_spef $::env(CHECK_SPEF)
  set ::clock_tree_built 1
  source $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(CHECK_SPEF)
  set corner_option {}
}
if {![info exists corner_option]} {
  puts "check_clock_hold: FAIL, no setup named $setup"
  exit 1
}

# Find the blocks: slices, and SRAMs where the level has any
set block [ord::get_db_block]
set partitions [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] [expr {[[$inst getMaster] getName] in $::env(CHECK_PARTITIONS)}]
  }
}

# Give the class of a path by its ends
proc path_class {startpoint endpoint} {
  set end_pin [lindex [split $endpoint /] end]
  set end_inst [join [lrange [split $endpoint /] 0 end-1] /]
  set start_inst [join [lrange [split $startpoint /] 0 end-1] /]
  if {$end_pin eq "SI" || [string match scan_in* $end_pin]} {
    return {scan hops}
  }
  foreach inst [list $end_inst $start_inst] {
    if {[dict exists $::partitions $inst]} {
      return [expr {[dict get $::partitions $inst] ? {slice boundary} : {SRAM inputs}}]
    }
  }
  if {$start_inst eq "" || $end_inst eq ""} {
    return {port registers}
  }
  return {top registers}
}

# Take the worst hold path to every endpoint
set hold_paths [find_timing_paths {*}$corner_option -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $hold_paths] == 0} {
  puts "check_clock_hold: FAIL, no hold path timed"
  exit 1
}
set slacks [dict create]
foreach path $hold_paths {
  set startpoint [get_full_name [get_property $path startpoint]]
  set endpoint [get_full_name [get_property $path endpoint]]
  dict set slacks $endpoint [list [path_class $startpoint $endpoint] $startpoint [get_property $path slack]]
}
puts "check_clock_hold: [dict size $slacks] endpoints timed"

# Keep them for a comparison with another setup
if {[info exists ::env(CHECK_HOLD_OUT)]} {
  set stream [open $::env(CHECK_HOLD_OUT) w]
  dict for {endpoint value} $slacks {
    puts $stream [join [list $endpoint {*}$value] \t]
  }
  close $stream
  puts "check_clock_hold: wrote $::env(CHECK_HOLD_OUT)"
}
if {![info exists ::env(CHECK_HOLD_REFERENCE)]} {
  exit 0
}

# Read the reference setup's slacks
if {![file readable $::env(CHECK_HOLD_REFERENCE)]} {
  puts "check_clock_hold: FAIL, no reference $::env(CHECK_HOLD_REFERENCE)"
  exit 1
}
set reference [dict create]
set stream [open $::env(CHECK_HOLD_REFERENCE)]
foreach line [split [read -nonewline $stream] \n] {
  lassign [split $line \t] endpoint class startpoint slack
  if {![string is double -strict $slack]} {
    puts "check_clock_hold: FAIL, unreadable line in $::env(CHECK_HOLD_REFERENCE): $line"
    exit 1
  }
  dict set reference $endpoint $slack
}
close $stream

# Compare the worst paths of each class with the reference, against the margin that the flow repairs to
# The flow repairs hold to its margin on its own extraction, and the data inputs further still, so each
# path's drop from the reference must stay below its own margin.
source $::env(FLOW_DIR)/settings_back_end.tcl
if {$::env(TOP_CLOCK) eq "trunk"} {
  source $::env(FLOW_DIR)/settings_clock.tcl
}
if {![info exists input_hold_margin]} {
  set input_hold_margin 0
}
proc path_margin {startpoint} {
  foreach pattern $::deferred_hold_inputs {
    if {[string match $pattern $startpoint]} {
      return [expr {$::eco_hold_margin + $::input_hold_margin}]
    }
  }
  return $::eco_hold_margin
}
set failures 0
foreach class $classes {
  set rows {}
  dict for {endpoint value} $slacks {
    lassign $value path_class startpoint slack
    if {$path_class eq $class && [dict exists $reference $endpoint]} {
      lappend rows [list $slack [dict get $reference $endpoint] $endpoint $startpoint]
    }
  }
  if {[llength $rows] == 0} {
    puts "check_clock_hold: $class, no path at this level"
    continue
  }
  set rows [lsort -real -index 0 $rows]
  set headroom ""
  foreach row [lrange $rows 0 [expr {$listed - 1}]] {
    lassign $row slack flow_slack endpoint startpoint
    set margin [path_margin $startpoint]
    set left [expr {$margin - ($flow_slack - $slack)}]
    if {$headroom eq "" || $left < $headroom} {
      set headroom $left
    }
    puts [format "check_clock_hold: %s %.2f ps, reference %.2f ps, %+.2f ps, margin %.0f ps, %s to %s" \
      $class $slack $flow_slack [expr {$slack - $flow_slack}] $margin $startpoint $endpoint]
  }
  set verdict [expr {$headroom > 0 ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format "check_clock_hold: %s %s, %.2f ps of margin left on its %d worst of %d paths" \
    $verdict $class $headroom [expr {min($listed, [llength $rows])}] [llength $rows]]
}
if {$failures} {
  puts "check_clock_hold: FAIL, $failures classes drop by their margin or more"
  exit 1
}
puts "check_clock_hold: PASS, every class drops by less than its margin"
