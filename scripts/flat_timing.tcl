# Flat timing of the top with its slices

# Session inputs
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/fsr_top_$mode.sdc"}]
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set port_sdc [expr {[info exists ::env(FLAT_PORT_SDC)] ? $::env(FLAT_PORT_SDC) : ""}]
file mkdir $reports
set failures {}

# Stop at once on an input that can't be read
proc give_up {reason} {
  puts "flat_timing: FAIL, $reason"
  exit 1
}

# Note a failed figure and go on
proc fail {reason} {
  lappend ::failures $reason
  puts "flat_timing: FAIL $reason"
}

# Library names and corner tags of the slice flow
source flow/slice/settings.tcl
source flow/slice/settings_back_end.tcl
if {![dict exists $corner_files $corner]} {
  give_up "no corner named $corner, only [dict keys $corner_files]"
}
set corner_tag [dict get $corner_files $corner]

# Expand {CORNER} and {corner} in a SPEF name, so that one pattern serves every corner
set top_spef [string map [list \{CORNER\} $corner_tag \{corner\} $corner] $::env(FLAT_TOP_SPEF)]
set slice_spef [string map [list \{CORNER\} $corner_tag \{corner\} $corner] $::env(FLAT_SLICE_SPEF)]
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
puts "flat_timing: $mode at $corner, constraints $sdc"
puts "flat_timing: top $top_netlist with $top_spef"
puts "flat_timing: slice $slice_netlist with $slice_spef"
set port_sdc [string map [list \{CORNER\} $corner_tag \{corner\} $corner \{mode\} $mode] $port_sdc]
set inputs [list $sdc $top_netlist $top_spef $slice_netlist $slice_spef]
if {$port_sdc ne ""} {
  lappend inputs $port_sdc
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "missing input $file"
  }
}

# Read the cells of this corner, cells first because the first file sets the units
foreach flavour $cell_flavours {
  foreach {group ending} $lib_groups {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$ending
  }
}

# The macros have a typical view only, derated below as in the slice constraints
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Link the top with the slice as a module, keeping the hierarchy that read_spef -path needs
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design -hier -no_black_boxes fsr_top]} {
  give_up "fsr_top does not link: a cell or module of the netlists is in no library or netlist"
}
set slices {}
foreach instance [get_cells -filter "ref_name == fsr_slice" *] {
  if {![get_property $instance is_hierarchical]} {
    give_up "[get_full_name $instance] is linked as a cell, not as the slice netlist"
  }
  lappend slices [get_full_name $instance]
}
if {[llength $slices] == 0} {
  give_up "fsr_top holds no fsr_slice instance"
}
puts "flat_timing: linked fsr_top with [llength $slices] slices: $slices"

# Name the slice instance that holds a pin, or the top
proc owner_of {name} {
  if {[regexp {^([^/]+)/} $name -> head] && $head in $::slices} {
    return $head
  }
  return fsr_top
}

# Read the top's parasitics, then the slice's once for each instance
read_spef $top_spef
foreach slice $slices {
  puts "flat_timing: parasitics of $slice"
  read_spef -path $slice $slice_spef
}

# Count the drivers without parasitics by owner
# A driver whose net reaches no other pin has no wire to extract (an unused adder output), so it is not counted.
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
set owners [linsert $slices 0 fsr_top]
foreach owner $owners {
  dict set missing $owner 0
  dict set partial $owner 0
}
set stream [open $reports/annotation.rpt]
set kind ""
set listed 0
set loadless 0
foreach line [split [read $stream] \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set kind missing
    incr listed $count
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set kind partial
    incr listed $count
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {$kind eq ""} {
    give_up "unread line in $reports/annotation.rpt: $line"
  }
  incr listed -1
  if {[string first / $name] >= 0} {
    set pin [get_pins $name]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_pins -of_objects $net]] < 2} {
      incr loadless
      continue
    }
  }
  dict incr $kind [owner_of $name]
}
close $stream
if {$listed != 0} {
  give_up "$reports/annotation.rpt lists $listed drivers more or fewer than its counts"
}
puts "flat_timing: $loadless drivers without parasitics reach no other pin and are left out"
foreach owner $owners {
  set count [expr {[dict get $missing $owner] + [dict get $partial $owner]}]
  puts [format "flat_timing: %-8s %6d drivers without parasitics, %6d with part of them" \
    $owner [dict get $missing $owner] [dict get $partial $owner]]
  if {$count > $unannotated_limit} {
    fail "parasitics: $owner has $count drivers with no or partial parasitics, over $unannotated_limit"
  }
}

# Read the top constraints of the mode, with port budgets from the clock tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Exceptions that end at slice pins
# The top's constraints give setup to the slices' scan_in pins up outside the shift mode. At the top
# those are pins of a hardened block, where paths end; here they are hierarchical pins that paths pass,
# so the same exception is given through them.
if {$mode ne "shift"} {
  set_false_path -setup -through [get_pins u_slice*/scan_in*]
}

# Port budgets counted from the clock pins that the top's own sign-off run took
# The budgets count from the clock pin nearest the mean arrival of the registers. At the top, sign-off
# counts the top's own registers, the slices being blocks; here the slices' registers would count too
# and draw the mean some 100 ps earlier. So each port delay of the top's sign-off run, with its
# reference pin, takes the place of the one read above. That run writes its constraints in ns; the
# kit's Liberty and the project's constraints are in ps.
if {$port_sdc ne ""} {
  set stream [open $port_sdc]
  set text [string map [list "\\\n" " "] [read $stream]]
  close $stream
  if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $text -> port_sdc_period]
      || $port_sdc_period <= 0 || $port_sdc_period > 1000} {
    give_up "no clk period in ns in $port_sdc"
  }
  set time_scale 1000.0
  set replaced 0
  set unset_done [dict create]
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> direction value clock side reference port]} {
      if {[string match set_input_delay* $line] || [string match set_output_delay* $line]} {
        give_up "unread port delay in $port_sdc: $line"
      }
      continue
    }
    set key $direction,$port
    if {![dict exists $unset_done $key]} {
      unset_${direction}_delay -clock [get_clocks $clock] [get_ports $port]
      dict set unset_done $key 1
    }
    set_${direction}_delay [expr {$value * $time_scale}] -clock [get_clocks $clock] -$side -add_delay \
      -reference_pin [get_pins $reference] [get_ports $port]
    incr replaced
  }
  if {$replaced == 0} {
    give_up "no port delay in $port_sdc"
  }
  puts "flat_timing: $replaced port delays from $port_sdc, times scaled by $time_scale"
}

# Slice crossings
# wrck of every slice is tck at the top, so the slice's clk-wrck crossings are clk-tck paths here. They take the
# slice constraints' bound of one clk period without clock latency, and no hold check, because the synchronizers
# take care of hold. The top has no clk-tck path of its own.
set clk_period [get_property [get_clocks clk] period]
foreach {launch capture} {clk tck tck clk} {
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

# Check that every clk-tck crossing ends in a slice, since the bound above would cover one in the top too
foreach {launch capture} {clk tck tck clk} {
  set crossings [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 100000 \
    -endpoint_path_count 1]
  set inside_top 0
  foreach end $crossings {
    if {[owner_of [get_full_name [get_property $end endpoint]]] eq "fsr_top"} {
      incr inside_top
    }
  }
  puts "flat_timing: [llength $crossings] $launch-$capture crossings, $inside_top of them ending in the top"
  if {$inside_top} {
    fail "constraints: $inside_top $launch-$capture crossings end in the top, where no constraint bounds them"
  }
}

# SRAM macros, typical view only, derated as in the slice constraints
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Write the worst ten paths of each group, setup and hold
puts "flat_timing: timing $mode at $corner"
set setup_report $reports/setup.rpt
set hold_report $reports/hold.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $setup_report
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $hold_report
check_setup -verbose > $reports/check_setup.rpt

# Take the worst slack of each path group from a report
proc group_slacks {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set worst {}
  set paths 0
  foreach block [lrange [split_paths $text] 1 end] {
    incr paths
    if {![regexp -line {^Path Group: (.+)$} $block -> group]
        || ![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
      give_up "a path of $report has no group or slack"
    }
    set group [string trim $group]
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
      dict set worst $group $slack
    }
  }
  if {$paths == 0} {
    give_up "$report holds no path"
  }
  return $worst
}

# Split a report at each path's first line
proc split_paths {text} {
  set starts [regexp -all -indices -inline -line {^Startpoint: } $text]
  set blocks [list [string range $text 0 [expr {[lindex $starts 0 0] - 1}]]]
  foreach start $starts next [lrange $starts 1 end] {
    set end [expr {$next eq "" ? [string length $text] : [lindex $next 0] - 1}]
    lappend blocks [string range $text [lindex $start 0] $end]
  }
  return $blocks
}

# Print each group's worst slack
set setup_groups [group_slacks $setup_report]
set hold_groups [group_slacks $hold_report]
foreach {check groups} [list setup $setup_groups hold $hold_groups] {
  dict for {group slack} $groups {
    puts [format "flat_timing: %-5s %-14s worst slack %9.1f ps" $check $group $slack]
  }
}
set worst_setup [tcl::mathfunc::min {*}[dict values $setup_groups]]
set worst_hold [tcl::mathfunc::min {*}[dict values $hold_groups]]

# Count the failing and the unconstrained endpoints
set setup_violations [sta::endpoint_violation_count max]
set hold_violations [sta::endpoint_violation_count min]
with_output_to_variable unconstrained_text {check_setup -unconstrained_endpoints}
set unconstrained 0
if {[string trim $unconstrained_text] ne ""
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained_text -> unconstrained]} {
  give_up "unread check_setup output: $unconstrained_text"
}
puts [format "flat_timing: failing endpoints %d setup and %d hold, unconstrained endpoints %d" \
  $setup_violations $hold_violations $unconstrained]

# Sort the failing endpoints by where their worst path starts and ends
foreach {check delay count} [list setup max $setup_violations hold min $hold_violations] {
  set places {top 0 slice 0 boundary 0}
  set worst_by_place {top - slice - boundary -}
  set listing [open $reports/failing_$check.txt w]
  if {$count > 0} {
    foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count $count -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {$slack >= 0} {
        continue
      }
      set start [owner_of [get_full_name [get_property $end startpoint]]]
      set finish [owner_of [get_full_name [get_property $end endpoint]]]
      if {$start ne $finish} {
        set place boundary
      } elseif {$finish eq "fsr_top"} {
        set place top
      } else {
        set place slice
      }
      dict incr places $place
      if {[dict get $worst_by_place $place] eq "-" || $slack < [dict get $worst_by_place $place]} {
        dict set worst_by_place $place $slack
      }
      puts $listing [format "%9.1f %-8s %s -> %s" $slack $place \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  close $listing
  set counts [lmap place {top slice boundary} {
    set worst [dict get $worst_by_place $place]
    format "%d%s" [dict get $places $place] [expr {$worst eq "-" ? "" : [format " (worst %.1f ps)" $worst]}]
  }]
  puts [format "flat_timing: failing %s endpoints inside the top %s, inside a slice %s, across the slice pins %s" \
    $check {*}$counts]
}

# Judge the mode and corner
if {$worst_setup < 0} {
  fail [format "setup: worst slack %.1f ps, %d endpoints" $worst_setup $setup_violations]
}
if {$worst_hold < 0} {
  fail [format "hold: worst slack %.1f ps, %d endpoints" $worst_hold $hold_violations]
}
if {$unconstrained > 0} {
  fail "constraints: unconstrained endpoints $unconstrained, listed in $reports/check_setup.rpt"
}

# Keep one line for the summary of all modes and corners
set summary [open $reports/summary.txt w]
puts $summary [format "%s %s %.1f %.1f %d %d %d" $mode $corner $worst_setup $worst_hold \
  $setup_violations $hold_violations $unconstrained]
close $summary

# Measure the whole clock tree in the same session
if {[info exists ::env(FLAT_CLOCK)] && $::env(FLAT_CLOCK)} {
  source scripts/flat_clock.tcl
}

if {[llength $failures]} {
  puts "flat_timing: FAIL, $mode at $corner: [join $failures {; }]"
  exit 1
}
puts "flat_timing: PASS, $mode at $corner"
