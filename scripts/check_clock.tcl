# Clock tree report

# Bounds on the slice's own tree at SS
# The top balances its tree against the slice's insertion delay, and 5% OCV on each side of the boundary
# then costs 10% of that delay as skew between top and slice registers. 300 ps keeps that cost to 30 ps.
set insertion_bound_ps 300.0
# The tightest stage of the slice (the decision stage, about 650 ps at SS, plus 30 ps uncertainty)
# leaves 320 ps. Skew between two registers may take at most a third of it.
set skew_bound_ps 100.0

# Bounds on the top's tree and the whole tree
# The unshared clock path across a slice boundary pays 5% OCV. 970 ps of it costs 48.5 ps, 5% of what
# the period leaves after the setup uncertainty.
set unshared_bound_ps 970.0
# The specification allows 50 ps of port skew. The tree is held to 40 ps at every corner, which keeps
# 10 ps for what later repair moves.
set port_skew_bound_ps 40.0
set slice_offset_bound_ps 50.0
# Mean arrival of the slice's own port registers behind its clk pin at SS, which is the arrival of the
# reference pin of the slice's port budgets in its sign-off run

set slice_port_arrival_ps 246.0
set scan_pin_patterns {scan_in* scan_out* scan_en test_mode}
proc scan_pin {name} {
  foreach pattern $::scan_pin_patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set register_skew_bound_ps 100.0
set tck_insertion_bound_ps 500.0
set tck_skew_bound_ps 100.0

set macro_clock_pins {clk rclk wclk}
set clock_failures 0

# Print a figure against its bound and count it if it fails
proc judge {name figure bound where {magnitude 0}} {
  set size [expr {$magnitude ? abs($figure) : $figure}]
  if {$size <= $bound} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::clock_failures
  }
  set shown [format [expr {$magnitude ? "%+.1f" : "%.1f"}] $figure]
  set limit [format [expr {$magnitude ? "+-%.0f" : "%.0f"}] $bound]
  puts "$::clock_tag: $verdict $name $shown ps, bound $limit ps, [string map {\\ {}} $where]"
}

# Fail a figure that cannot be measured
proc unmeasured {name reason} {
  incr ::clock_failures
  puts "$::clock_tag: FAIL $name not measured, $reason"
}

# Give the latest rising arrival at a pin by name, or "" where it has none
# A pin behind a clock inverter takes its rising edge from the falling source edge, half a period late, and
# sees the falling edge first. Take the half period off where the fall arrives first. Trees longer than half a
# period make the test on the arrival alone useless.
proc rising_arrival {name period} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return ""
  }
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival] || ![string is double -strict $fall]} {
    return ""
  }
  if {$fall < $arrival} {
    set arrival [expr {$arrival - $period / 2.0}]
  }
  return $arrival
}

# Give the clocks that reach a pin by name
proc pin_clocks {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return {}
  }
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Give the clock pin of a register, or "" for any other cell
# A register is a cell with a clock pin that is not a clock gate or a block.
proc register_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Walk from nets through the logic of one owner alone, forward to loads or backward to drivers, and give the
# clock pins of the registers met
# A clock gate ends the walk without counting, and so does a clock pin, which takes no data.
proc walk_registers {nets direction owner} {
  set found [dict create]
  set seen [dict create]
  set queue $nets
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [owner_of [$inst getName]] ne $owner || [string match ICG* [$master getName]]} {
        continue
      }
      set clock [register_clock $inst]
      if {$clock ne ""} {
        if {$clock ne $iterm} {
          dict set found $clock 1
        }
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL"} {
          continue
        }
        if {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend queue $next
        }
      }
    }
  }
  return [dict keys $found]
}

# Trace a clock net up through the drivers of the tree (buffers, inverters and clock gates) to the clock port
# Gives the output pins of the drivers, nearest first, or "" where the trace breaks.
proc clock_path {net} {
  if {[dict exists $::clock_paths $net]} {
    return [dict get $::clock_paths $net]
  }
  set path {}
  set start $net
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      dict set ::clock_paths $start ""
      return ""
    }
    lappend path $driver
    set inputs {}
    set clock_inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
          lappend clock_inputs $iterm
        }
      }
    }
    if {[llength $clock_inputs] == 1} {
      set net [[lindex $clock_inputs 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      dict set ::clock_paths $start ""
      return ""
    }
  }
  lappend path [lindex [$net getBTerms] 0]
  dict set ::clock_paths $start $path
  return $path
}
set clock_paths [dict create]

# Give the arrival at a node of a clock path, of the edge that reaches the sink as a rise
# The node is a driver's output pin or the port at the end of the path. The edge is a fall where an odd count
# of inverters stands between the node and the sink.
proc node_arrival {path position} {
  set inversions 0
  foreach driver [lrange $path 0 [expr {$position - 1}]] {
    if {[string match *INV* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
  }
  set node [lindex $path $position]
  set object [expr {[is_port $node] ? [get_ports -quiet [$node getName]] : [get_pins -quiet [iterm_name $node]]}]
  if {$object eq ""} {
    return ""
  }
  set arrival [get_property $object [expr {$inversions % 2 ? "arrival_max_fall" : "arrival_max_rise"}]]
  return [expr {[string is double -strict $arrival] ? $arrival : ""}]
}

proc node_name {node} {
  return [expr {[is_port $node] ? "port [$node getName]" : [[$node getInst] getName]}]
}

proc is_port {node} {
  return [string match *_p_odb__dbBTerm $node]
}

# Split the clock paths of a register and a slice pin at the last cell that they share
# Gives the arrival at the shared node on either path and the node, or "" where a path breaks.
proc unshared_delays {register_path slice_path} {
  set slice_positions [dict create]
  for {set position 0} {$position < [llength $slice_path]} {incr position} {
    dict set slice_positions [lindex $slice_path $position] $position
  }
  for {set position 0} {$position < [llength $register_path]} {incr position} {
    set node [lindex $register_path $position]
    if {[dict exists $slice_positions $node]} {
      set register_side [node_arrival $register_path $position]
      set slice_side [node_arrival $slice_path [dict get $slice_positions $node]]
      if {$register_side eq "" || $slice_side eq ""} {
        return ""
      }
      return [list $register_side $slice_side $node]
    }
  }
  return ""
}

# Find the worst unshared clock path between a slice pin and the top registers on its pins
# Gives the count of registers whose clock path breaks or has no arrival, and the worst pair as its
# figure, register, shared cell and the two unshared parts.
proc worst_unshared {registers slice_path slice_arrival inside} {
  set worst ""
  set broken 0
  foreach register $registers {
    set register_path [clock_path [$register getNet]]
    set register_arrival [get_property [get_pins [iterm_name $register]] arrival_max_rise]
    set split [expr {$register_path eq "" ? "" : [unshared_delays $register_path $slice_path]}]
    if {$split eq "" || ![string is double -strict $register_arrival]} {
      incr broken
      continue
    }
    lassign $split register_node slice_node node
    set register_part [expr {$register_arrival - $register_node}]
    set slice_part [expr {$slice_arrival - $slice_node}]
    set unshared [expr {$register_part + $slice_part + $inside}]
    if {$worst eq "" || $unshared > [lindex $worst 0]} {
      set worst [list $unshared [iterm_name $register] [node_name $node] $register_part $slice_part]
    }
  }
  return [list $broken $worst]
}

# Stop here where another script takes only the bounds and the procedures
if {[info exists ::clock_bounds_only]} {
  return
}

set clock_tag check_clock
set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "ss"}]
set partitions [expr {[info exists ::env(CHECK_PARTITIONS)] ? $::env(CHECK_PARTITIONS) : {}}]

# Read the tree and time it at the corner
puts "check_clock: $level at $corner, reading $layout"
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
    puts "check_clock: FAIL wires not read, no parasitics $::env(CHECK_SPEF)"
    exit 1
  }
  read_spef $::env(CHECK_SPEF)
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# Find the slices, which are blocks here, so that every cell belongs to the top
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $partitions} {
    lappend slices [$inst getName]
  }
}
proc owner_of {name} {
  return $::level
}

# Measure the latest arrival of the rising clock at every register and SRAM clock pin
# The arrivals carry the late derate of the constraints, so the skew compares like with like.
puts [format "%-8s %-6s %-9s %6s %9s %9s %9s" level clock sinks count "min ps" "max ps" "skew ps"]
set clock_ranges [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  # Leave the blocks' clock pins out of the registers: they are counted with the macros below, and a
  # block's pins of other clocks would otherwise join this clock's figures.
  set register_pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
      lappend register_pins $pin
    }
  }
  # A partition's clock pin is no sink: its registers come later by the partition's own tree, which
  # the top's tree allows for. Its pins are shown apart and left out of the figures.
  set sram_pins {}
  set partition_pins {}
  foreach inst [$block getInsts] {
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
  set period [get_property $clock period]
  set all_arrivals {}
  foreach {group pins} [list registers $register_pins macros $sram_pins partitions $partition_pins] {
    set arrivals {}
    set unclocked 0
    foreach pin $pins {
      set arrival [rising_arrival [get_full_name $pin] $period]
      if {$arrival eq ""} {
        incr unclocked
        continue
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
    unmeasured "$clock_name insertion" "no clock pin of $clock_name has an arrival"
    continue
  }
  dict set clock_ranges $clock_name [list [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals]]
}

# Judge the slice's own tree against its bounds
if {[llength $partitions] == 0} {
  dict for {clock_name range} $clock_ranges {
    lassign $range low high
    set skew [expr {$high - $low}]
    puts [format "check_clock: %s %s insertion %.1f to %.1f ps, skew %.1f ps" $level $clock_name $low $high $skew]
    if {$high > $insertion_bound_ps} {
      puts [format "check_clock: FAIL %s insertion %.1f ps over %.0f ps" $clock_name $high $insertion_bound_ps]
      incr clock_failures
    }
    if {$skew > $skew_bound_ps} {
      puts [format "check_clock: FAIL %s skew %.1f ps over %.0f ps" $clock_name $skew $skew_bound_ps]
      incr clock_failures
    }
  }
  report_clock_skew -setup
  if {$clock_failures} {
    puts "check_clock: FAIL, $level has $clock_failures figures out of bounds"
    exit 1
  }
  puts "check_clock: PASS, $level within $insertion_bound_ps ps insertion and $skew_bound_ps ps skew"
  exit 0
}

# The top's bounds from here on
if {[llength $slices] == 0} {
  puts "check_clock: FAIL, $level holds no instance of $partitions"
  exit 1
}
set clk_period [get_property [get_clocks clk] period]

# Give the latency of a sink's active edge, midway between its early and late arrival, or ""
# Behind a clock inverter the fall arrives first, and the edge comes from the other edge of the source,
# half a period apart, as in the test above.
proc sink_latency {pin edge period} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  foreach value [list $early $late $rise $fall] {
    if {![string is double -strict $value]} {
      return ""
    }
  }
  set source_fall [expr {($edge eq "fall") != ($fall < $rise)}]
  return [expr {($early + $late) / 2.0 - ($source_fall ? $period / 2.0 : 0.0)}]
}

# Give the clk sinks by instance: every register and latch outside the blocks, at its active edge
# Clock gates are no sinks: the timer counts no register in them.
set sink_pins [dict create]
foreach {edge selection} {rise -rise_clock fall -fall_clock} {
  foreach pin [all_registers $selection clk -clock_pins] {
    set name [get_full_name [get_property $pin instance]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    dict set sink_pins $name [list $pin $edge]
  }
}

# Measure the latency of every sink and their mean
set sink_latencies [dict create]
foreach {name sink} $sink_pins {
  lassign $sink pin edge
  set latency [sink_latency $pin $edge $clk_period]
  if {$latency eq ""} {
    unmeasured "port skew $corner" "[get_full_name $pin] has no arrival"
    continue
  }
  dict set sink_latencies $name $latency
}

# Find the port registers: those that capture from a clocked data input and those that launch to a
# clocked output, on timed paths alone
# A path from an input without an input delay (the resets) is a bound on its delay, not a port budget.
set data_inputs {}
foreach port [all_inputs] {
  if {![get_property $port is_clock]} {
    lappend data_inputs $port
  }
}
set port_register_names [dict create]
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  if {[get_property $path startpoint_clock] eq "" || [get_property $endpoint is_port]} {
    continue
  }
  dict set port_register_names [get_full_name [get_property $endpoint instance]] 1
}
set clocked_outputs {}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[get_property $path endpoint_clock] ne ""} {
    lappend clocked_outputs [get_property $path endpoint]
  }
}
if {[llength $clocked_outputs]} {
  foreach pin [get_fanin -to $clocked_outputs -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_register_names [get_full_name [get_property $pin instance]] 1
    }
  }
}

# Judge the port skew: each port register's latency against the mean of every sink
set port_latencies {}
foreach name [dict keys $port_register_names] {
  if {[dict exists $sink_latencies $name]} {
    lappend port_latencies [get_full_name [lindex [dict get $sink_pins $name] 0]] [dict get $sink_latencies $name]
  }
}
if {[llength $port_latencies] == 0 || [dict size $sink_latencies] == 0} {
  unmeasured "port skew $corner" "no port register of clk found"
} else {
  set mean [expr {[tcl::mathop::+ {*}[dict values $sink_latencies]] / [dict size $sink_latencies]}]
  set sorted [lsort -real -stride 2 -index 1 $port_latencies]
  lassign [lrange $sorted 0 1] earliest low
  lassign [lrange $sorted end-1 end] latest high
  set where [format "%d port registers against the mean %.1f ps of %d clk sinks" \
    [expr {[llength $sorted] / 2}] $mean [dict size $sink_latencies]]
  judge "port skew $corner late" [expr {$high - $mean}] $port_skew_bound_ps [format "%s, at %s %.1f ps" $where $latest $high]
  judge "port skew $corner early" [expr {$mean - $low}] $port_skew_bound_ps [format "%s, at %s %.1f ps" $where $earliest $low]
}

# Only the port skew is bounded at the typical and fast corners
if {$corner ne "ss"} {
  if {$clock_failures} {
    puts "check_clock: FAIL, $level at $corner has $clock_failures figures out of bounds or unmeasured"
    exit 1
  }
  puts "check_clock: PASS, $level at $corner within its bounds"
  exit 0
}

# Read the latest internal clock path of a slice pin from the slice's Liberty view
# The largest value of the rise tables of the pin's max_clock_tree_path arcs is the latest register
# behind the pin, at the largest input slew of the table.
proc liberty_tree_path {cell_name pin_name} {
  set lib_cell [get_lib_cells -quiet */$cell_name]
  if {[llength $lib_cell] != 1} {
    return [list "" "[llength $lib_cell] Liberty cells named $cell_name"]
  }
  set file [get_property [get_property $lib_cell library] filename]
  if {![file readable $file]} {
    return [list "" "no Liberty file $file"]
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -indices [format {\ycell\s*\(\s*"?%s"?\s*\)\s*\{} $cell_name] $text cell_range]} {
    return [list "" "no cell $cell_name in $file"]
  }
  set cell_text [group_text $text [lindex $cell_range 1]]
  if {![regexp -indices [format {\ypin\s*\(\s*"?%s"?\s*\)\s*\{} $pin_name] $cell_text pin_range]} {
    return [list "" "no pin $pin_name of $cell_name in $file"]
  }
  set pin_text [group_text $cell_text [lindex $pin_range 1]]
  set values {}
  foreach timing_range [regexp -all -indices -inline {\ytiming\s*\(\s*\)\s*\{} $pin_text] {
    set timing_text [group_text $pin_text [lindex $timing_range 1]]
    if {![regexp {timing_type\s*:\s*"?max_clock_tree_path"?\s*;} $timing_text]} {
      continue
    }
    if {[regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)} $timing_text -> table]} {
      lappend values {*}[regexp -all -inline {[-0-9.eE+]+} [string map {\\ " " \" " " , " "} $table]]
    }
  }
  if {[llength $values] == 0} {
    return [list "" "no max_clock_tree_path rise table on pin $pin_name of $cell_name in $file"]
  }
  return [list [tcl::mathfunc::max {*}$values] $file]
}

# Give the text of a Liberty group from its opening brace
proc group_text {text open} {
  set depth 0
  foreach brace [regexp -all -indices -inline -start $open {[{}]} $text] {
    set index [lindex $brace 0]
    incr depth [expr {[string index $text $index] eq "\{" ? 1 : -1}]
    if {$depth == 0} {
      return [string range $text $open $index]
    }
  }
  return [string range $text $open end]
}

# Read the slice's latest internal clock paths
set slice_cell [lindex $partitions 0]
lassign [liberty_tree_path $slice_cell clk] clk_tree_path clk_tree_source
lassign [liberty_tree_path $slice_cell wrck] wrck_tree_path wrck_tree_source
if {$clk_tree_path ne ""} {
  puts [format "check_clock: slice clk tree path %.1f ps at most, from %s" $clk_tree_path $clk_tree_source]
}
if {$wrck_tree_path ne ""} {
  puts [format "check_clock: slice wrck tree path %.1f ps at most, from %s" $wrck_tree_path $wrck_tree_source]
}

# Collect the top's registers of clk on paths through each slice's pins
# A register counts where it reaches an input pin of the slice through logic alone, or where an output pin
# reaches it so. The scan pins are left out: the functional constraints take setup off the paths into
# scan_in, and the paths from scan_out are shift paths of 10 ns.
set slice_registers [dict create]
set slice_pin_arrivals [dict create]
foreach slice $slices {
  set inst [$block findInst $slice]
  set boundary {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [scan_pin [[$iterm getMTerm] getName]]} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "forward" : "backward"}]
    foreach clock [walk_registers [list $net] $direction $level] {
      dict set boundary $clock 1
    }
  }
  set registers {}
  foreach clock [dict keys $boundary] {
    if {"clk" in [pin_clocks [iterm_name $clock]]} {
      lappend registers $clock
    }
  }
  dict set slice_registers $slice $registers
  dict set slice_pin_arrivals $slice [rising_arrival $slice/clk $clk_period]
}

# Judge the unshared clock path of every top register and slice pin pair
set overall {}
foreach slice $slices {
  set name "unshared path $slice"
  if {$clk_tree_path eq ""} {
    unmeasured $name $clk_tree_source
    continue
  }
  set registers [dict get $slice_registers $slice]
  if {[llength $registers] == 0} {
    unmeasured $name "no top register of clk on a path through its pins"
    continue
  }
  set slice_path [clock_path [[[$block findInst $slice] findITerm clk] getNet]]
  set slice_arrival [get_property [get_pins $slice/clk] arrival_max_rise]
  if {$slice_path eq "" || ![string is double -strict $slice_arrival]} {
    unmeasured $name "the clock path of $slice/clk breaks or has no arrival"
    continue
  }
  lassign [worst_unshared $registers $slice_path $slice_arrival $clk_tree_path] broken worst
  if {$broken} {
    unmeasured $name "$broken registers have a broken clock path or no arrival"
    continue
  }
  lassign $worst unshared register node register_part slice_part
  judge $name $unshared $unshared_bound_ps [format \
    "at %s, shared cell %s, %.1f + %.1f + %.1f ps over %d registers" \
    $register $node $register_part $slice_part $clk_tree_path [llength $registers]]
  if {$overall eq "" || $unshared > [lindex $overall 0]} {
    set overall [list $unshared $slice $register]
  }
}
if {$overall ne ""} {
  lassign $overall unshared slice register
  judge "unshared path all" $unshared $unshared_bound_ps "at $slice and $register"
} else {
  unmeasured "unshared path all" "no slice was measured"
}

# Judge each slice's pin offset: the mean of its top registers against its own port registers
foreach slice $slices {
  set name "slice pin offset $slice"
  set arrivals {}
  foreach clock [dict get $slice_registers $slice] {
    set arrival [rising_arrival [iterm_name $clock] $clk_period]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set pin_arrival [dict get $slice_pin_arrivals $slice]
  if {[llength $arrivals] == 0 || [llength $arrivals] != [llength [dict get $slice_registers $slice]] || $pin_arrival eq ""} {
    unmeasured $name "a top register or $slice/clk has no arrival"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set reference [expr {$pin_arrival + $slice_port_arrival_ps}]
  judge $name [expr {$mean - $reference}] $slice_offset_bound_ps [format \
    "mean of %d top registers %.1f ps, slice port registers %.1f + %.0f ps" \
    [llength $arrivals] $mean $pin_arrival $slice_port_arrival_ps] 1
}

# Judge the skew among the top's own rising-edge registers of clk
set register_arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [rising_arrival [get_full_name $pin] $clk_period]
  if {$arrival eq ""} {
    unmeasured "register skew" "[get_full_name $pin] has no arrival"
    continue
  }
  lappend register_arrivals [get_full_name $pin] $arrival
}
if {[llength $register_arrivals]} {
  set sorted [lsort -real -stride 2 -index 1 $register_arrivals]
  lassign [lrange $sorted 0 1] earliest low
  lassign [lrange $sorted end-1 end] latest high
  judge "register skew" [expr {$high - $low}] $register_skew_bound_ps [format \
    "%d registers, %.1f ps at %s to %.1f ps at %s" [expr {[llength $sorted] / 2}] $low $earliest $high $latest]
} else {
  unmeasured "register skew" "no register of clk"
}

# Judge the tck tree, with each slice's wrck pin as a sink at its latest register
set tck_period [get_property [get_clocks tck] period]
set tck_arrivals {}
foreach pin [all_registers -clock tck -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_property $pin instance]]]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [rising_arrival [get_full_name $pin] $tck_period]
  if {$arrival eq ""} {
    unmeasured "tck insertion" "[get_full_name $pin] has no arrival"
    continue
  }
  lappend tck_arrivals [get_full_name $pin] $arrival
}
if {[llength $tck_arrivals] == 0} {
  unmeasured "tck insertion" "no top register of tck"
} else {
  set sorted [lsort -real -stride 2 -index 1 $tck_arrivals]
  lassign [lrange $sorted end-1 end] latest high
  judge "tck insertion" $high $tck_insertion_bound_ps [format "%d registers, at %s" [expr {[llength $sorted] / 2}] $latest]
  if {$wrck_tree_path eq ""} {
    unmeasured "tck skew" $wrck_tree_source
  } else {
    set sinks $tck_arrivals
    foreach slice $slices {
      set arrival [rising_arrival $slice/wrck $tck_period]
      if {$arrival eq ""} {
        unmeasured "tck skew" "$slice/wrck has no arrival"
        continue
      }
      lappend sinks "$slice/wrck + [format %.1f $wrck_tree_path] ps" [expr {$arrival + $wrck_tree_path}]
    }
    set sorted [lsort -real -stride 2 -index 1 $sinks]
    lassign [lrange $sorted 0 1] earliest low
    lassign [lrange $sorted end-1 end] latest high
    judge "tck skew" [expr {$high - $low}] $tck_skew_bound_ps [format "%.1f ps at %s to %.1f ps at %s" \
      $low $earliest $high $latest]
  }
}

if {$clock_failures} {
  puts "check_clock: FAIL, $level at $corner has $clock_failures figures out of bounds or unmeasured"
  exit 1
}
puts "check_clock: PASS, $level at $corner within its bounds"
