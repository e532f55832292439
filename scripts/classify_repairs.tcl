# Hold and repair cell classes

# Read the layout of one level with its SS and FF views
set level $::env(CLASSIFY_LEVEL)
set layout $::env(CLASSIFY_DEF)
set hold_pattern [expr {[info exists ::env(CLASSIFY_HOLD)] ? $::env(CLASSIFY_HOLD) : "hold*"}]
set repair_pattern [expr {[info exists ::env(CLASSIFY_REPAIR)] ? $::env(CLASSIFY_REPAIR) : "rebuffer*"}]
set corners {ss ff}
if {$level eq "fsr_slice"} {
  set flow_dir [file normalize flow/slice]
  source $flow_dir/settings.tcl
  source $flow_dir/settings_back_end.tcl
  source $flow_dir/corners.tcl
} elseif {$level eq "fsr_top"} {
  set flow_dir [file normalize $::env(FLOW_DIR)]
  source $flow_dir/settings.tcl
  source $flow_dir/settings_back_end.tcl
  source $flow_dir/corners.tcl
} else {
  error "classify: unknown level $level"
}
puts "classify: reading $layout"
read_def $layout
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Time as the flow does behind the tree, with scan_en free
if {$level eq "fsr_slice"} {
  set mode func
  set ::clock_tree_built 1
  read_sdc $::env(CLASSIFY_SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports scan_en]
} else {
  set repair_input_hold 1
  source $flow_dir/tree_constraints.tcl
}
source $platform/setRC.tcl
if {[info exists ::env(CLASSIFY_SPEF)] && $::env(CLASSIFY_SPEF) ne ""} {
  puts "classify: reading $::env(CLASSIFY_SPEF)"
  foreach corner $corners {
    read_spef -corner $corner $::env(CLASSIFY_SPEF)
  }
} else {
  estimate_parasitics -placement
}

# Sort the cells by name
set hold_cells {}
set repair_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $hold_pattern $name]} {
    dict set hold_cells $name $inst
  } elseif {[string match $repair_pattern $name]} {
    dict set repair_cells $name $inst
  }
}
puts "classify: $level has [dict size $hold_cells] hold cells and [dict size $repair_cells] repair buffers"
if {[dict size $hold_cells] == 0} {
  error "classify: no cell matches $hold_pattern"
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_partition {inst} {
  return [expr {[[$inst getMaster] isBlock] && ![string match fake* [[$inst getMaster] getName]]}]
}

# Follow a chain of cells named by pattern from a root, collecting its cells and the loads past it
proc follow_chain {root cells_name} {
  upvar 1 $cells_name cells
  set members {}
  set loads {}
  set ports {}
  set queue [list $root]
  while {[llength $queue]} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend members $inst
    set net [output_net $inst]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[dict exists $cells [$load getName]]} {
        lappend queue $load
      } else {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ports $bterm
    }
  }
  return [list $members $loads $ports]
}

# Clock pin of a register or macro
proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return NULL
}

# Tell whether a clock gate stands between a clock pin and its root
proc gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [driver_inst $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 1
    }
    set net [input_net $driver]
  }
  return 0
}

# Class of one hold load, and the early slack at FF of its worst path
proc hold_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set scan [expr {$pin eq "SI" || ($pin eq "D" && [string match DLL* [$master getName]])}]

  # Take the worst early path through the load
  set path [lindex [find_timing_paths -through [get_pins [pin_name $iterm]] -path_delay min -corner ff] 0]
  set slack [expr {$path eq "" ? "" : [get_property $path slack]}]
  if {[$master isBlock]} {
    return [list [expr {[is_partition $inst] ? "slice pin" : "SRAM input"}] $slack]
  }
  if {$path eq ""} {
    return [list "untimed" ""]
  }
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    return [list [expr {$scan ? "scan input port" : "data input port"}] $slack]
  }
  set start_inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    return [list "data output port" $slack]
  }
  set end_inst [sta::sta_to_db_inst [get_cells -of_objects $end]]
  if {[is_partition $start_inst] || [is_partition $end_inst]} {
    return [list "slice pin" $slack]
  }
  if {[[$start_inst getMaster] isBlock]} {
    return [list "SRAM output" $slack]
  }
  if {[[$end_inst getMaster] isBlock]} {
    return [list "SRAM input" $slack]
  }

  # Both ends are registers: compare their leaf nets and clock gates
  set launch [clock_pin $start_inst]
  set capture [clock_pin $end_inst]
  if {$launch eq "NULL" || $capture eq "NULL"} {
    return [list "other" $slack]
  }
  set prefix [expr {$scan ? "scan" : "function"}]
  if {[$launch getNet] eq [$capture getNet]} {
    set where "same leaf"
  } elseif {[gated $launch] != [gated $capture]} {
    set where "gated and free"
  } else {
    set where "other leaf"
  }
  return [list "$prefix, $where" $slack]
}

# Group the hold cells into chains and class each chain by its loads
set roots {}
dict for {name inst} $hold_cells {
  set net [input_net $inst]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_inst $net]}]
  if {$driver eq "NULL" || ![dict exists $hold_cells [$driver getName]]} {
    lappend roots $inst
  }
}
puts "classify: [llength $roots] hold chains"
set rank {"SRAM input" "SRAM output" "slice pin" "data input port" "data output port" "scan input port"
  "scan, other leaf" "scan, gated and free" "scan, same leaf"
  "function, other leaf" "function, gated and free" "function, same leaf" "other" "untimed"}
set hold_count [dict create]
set hold_chains [dict create]
set hold_slacks [dict create]
set done 0
foreach root $roots {
  lassign [follow_chain $root hold_cells] members loads ports
  set best [llength $rank]
  set best_slack ""
  if {[llength $ports]} {
    set best [lsearch $rank "data output port"]
  }
  foreach load $loads {
    lassign [hold_class $load] class slack
    set index [lsearch $rank $class]
    if {$index < $best} {
      set best $index
      set best_slack $slack
    }
  }
  set class [lindex $rank [expr {min($best, [llength $rank] - 1)}]]
  dict incr hold_count $class [llength $members]
  dict incr hold_chains $class
  if {$best_slack ne ""} {
    dict lappend hold_slacks $class $best_slack
  }
  incr done
  if {$done % 1000 == 0} {
    puts "classify: $done of [llength $roots] hold chains classed"
  }
}

# Report the hold classes
puts [format "classify: %-10s %-26s %7s %7s %11s" $level "hold class" cells chains "mean slack"]
set total 0
foreach class $rank {
  if {![dict exists $hold_count $class]} {
    continue
  }
  set slack_text "-"
  if {[dict exists $hold_slacks $class]} {
    set slacks [dict get $hold_slacks $class]
    set slack_text [format "%.1f ps" [expr {[tcl::mathop::+ {*}$slacks] / [llength $slacks]}]]
  }
  puts [format "classify: %-10s %-26s %7d %7d %11s" $level $class [dict get $hold_count $class] \
    [dict get $hold_chains $class] $slack_text]
  incr total [dict get $hold_count $class]
}
puts [format "classify: %-10s %-26s %7d" $level "hold total" $total]
if {$total != [dict size $hold_cells]} {
  error "classify: $total hold cells classed of [dict size $hold_cells]"
}

# Class the repair buffers by what their tree of repair cells drives, and by their setup slack at SS
set repair_roots {}
dict for {name inst} $repair_cells {
  set net [input_net $inst]
  set driver [expr {$net eq "NULL" ? "NULL" : [driver_inst $net]}]
  if {$driver eq "NULL" || ![dict exists $repair_cells [$driver getName]]} {
    lappend repair_roots $inst
  }
}
puts "classify: [llength $repair_roots] repair buffer trees"
set repair_rank {"SRAM pins" "slice pins" "ports" "fanout" "long wire" "logic"}
set repair_count [dict create]
set repair_spare [dict create]
set spare_limit 150.0
foreach root $repair_roots {
  lassign [follow_chain $root repair_cells] members loads ports
  set net [input_net $root]
  set source [expr {$net eq "NULL" ? "NULL" : [driver_inst $net]}]
  set from_port [expr {$net ne "NULL" && [llength [$net getBTerms]]}]
  set macro 0
  set partition 0
  set xs {}
  set ys {}
  foreach load $loads {
    set inst [$load getInst]
    if {[is_partition $inst]} {
      set partition 1
    } elseif {[[$inst getMaster] isBlock]} {
      set macro 1
    }
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {$source ne "NULL"} {
    lassign [$source getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[is_partition $source]} {
      set partition 1
    } elseif {[[$source getMaster] isBlock]} {
      set macro 1
    }
  }
  set span 0.0
  if {[llength $xs]} {
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  }
  if {$macro} {
    set class "SRAM pins"
  } elseif {$partition} {
    set class "slice pins"
  } elseif {$from_port || [llength $ports]} {
    set class "ports"
  } elseif {[llength $loads] > 12} {
    set class "fanout"
  } elseif {$span > 60.0} {
    set class "long wire"
  } else {
    set class "logic"
  }
  dict incr repair_count $class [llength $members]
  foreach member $members {
    set pin [get_pins -quiet "[$member getName]/Y"]
    if {$pin ne "" && [get_property $pin slack_max] > $spare_limit} {
      dict incr repair_spare $class
    }
  }
}
puts [format "classify: %-10s %-26s %7s %14s" $level "repair class" cells "slack > [expr {int($spare_limit)}] ps"]
set total 0
foreach class $repair_rank {
  if {![dict exists $repair_count $class]} {
    continue
  }
  set spare [expr {[dict exists $repair_spare $class] ? [dict get $repair_spare $class] : 0}]
  puts [format "classify: %-10s %-26s %7d %14d" $level $class [dict get $repair_count $class] $spare]
  incr total [dict get $repair_count $class]
}
puts [format "classify: %-10s %-26s %7d" $level "repair total" $total]

# Count the cells as the flow's reports do, without macros, partitions, fillers and taps
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr cells
  }
}
puts "classify: $level has $cells cells"
