# Routed slice check

source $::env(CHECK_SETTINGS)
set layout $::env(CHECK_LAYOUT)
puts "check_slice_routed: reading $layout"
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $cell_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {rule problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "check_slice_routed: PASS $rule"
    return
  }
  incr failures
  puts "check_slice_routed: FAIL $rule ([llength $problems])"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Collect every metal shape: signal wires, supply wires and pins
# Each entry is owner, layer, xMin, yMin, xMax, yMax. A via adds its two metal boxes.
set shapes {}
proc add_via_boxes {owner via x y} {
  global shapes
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    lappend shapes [list $owner $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set extent [$via getBBox]
        add_via_boxes $name $via [expr {[$shape xMin] - [$extent xMin]}] [expr {[$shape yMin] - [$extent yMin]}]
      } else {
        lappend shapes [list $name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          lappend shapes [list $name [$part getTechLayer] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
        }
      } else {
        lappend shapes [list $name [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$term getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
puts "check_slice_routed: [llength $shapes] metal shapes read"

# Check that nothing is drawn above the top routing layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set problems {}
set highest 0
foreach entry $shapes {
  set layer [lindex $entry 1]
  if {$layer eq "NULL"} {
    continue
  }
  set level [$layer getRoutingLevel]
  set highest [expr {max($highest, $level)}]
  if {$level > $top_level} {
    lappend problems "[lindex $entry 0] has metal on [$layer getName]"
  }
}
puts "check_slice_routed: highest metal is routing level $highest, limit $max_routing_layer"
report "no metal above $max_routing_layer" $problems

# Check that the reserved M6 tracks carry no slice metal
set m6 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m6] getGridY]
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
set half_width [expr {[$m6 getWidth] / 2}]
set reserved_count 0
for {set index 0} {$index < [llength $tracks]} {incr index} {
  incr reserved_count [expr {$index % $reserved_every == $reserved_phase}]
}
set problems {}
set m6_shapes 0
foreach entry $shapes {
  lassign $entry owner layer x0 y0 x1 y1
  if {$layer ne $m6} {
    continue
  }
  incr m6_shapes
  set low [expr {max(0, int(ceil(double($y0 - $half_width - $first) / $pitch)))}]
  set high [expr {int(floor(double($y1 + $half_width - $first) / $pitch))}]
  for {set index $low} {$index <= $high} {incr index} {
    set track [expr {$first + $index * $pitch}]
    if {$index % $reserved_every == $reserved_phase && $y0 < $track + $half_width && $y1 > $track - $half_width} {
      lappend problems "$owner has $reserved_layer metal at x [microns $x0] to [microns $x1] on the reserved track at y [microns $track]"
    }
  }
}
puts "check_slice_routed: $m6_shapes $reserved_layer shapes against $reserved_count reserved tracks of [llength $tracks], every $reserved_every from track $reserved_phase"
report "reserved $reserved_layer tracks free" $problems

# Check that every signal pin lies on the spine edge, on the pin layer
set edge_coordinate [dict get [list top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]] $pin_edge]
set problems {}
set pin_count 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  incr pin_count
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set touches [dict get [list top [$box yMax] bottom [$box yMin] left [$box xMin] right [$box xMax]] $pin_edge]
      if {$layer ne $pin_layer || $touches != $edge_coordinate} {
        lappend problems "[$term getName] on $layer at [microns [$box xMin]] [microns [$box yMin]]"
      }
    }
  }
}
puts "check_slice_routed: $pin_count signal pins"
report "signal pins on the $pin_edge edge on $pin_layer" $problems

# Check the utilization of cells, taps and macros over the core, without fillers and decaps
set area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock]} {
    lappend cells $inst
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
puts [format "check_slice_routed: utilization %.3f, band %.2f to %.2f" $utilization $utilization_min $utilization_max]
set problems {}
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  lappend problems [format "utilization %.3f" $utilization]
}
report utilization $problems

# Follow a net through the single-input cells that repair adds, and list the nets reached
proc repeated_nets {net} {
  set reached [list $net]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    foreach iterm [[lindex $reached $index] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set inputs 0
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        } elseif {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend outputs [$other getNet]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
        lappend reached [lindex $outputs 0]
      }
    }
  }
  return $reached
}

# Find the scan input or lock-up latch input that a net reaches
proc scan_load {net} {
  global scan_lockup_pattern
  foreach reached [repeated_nets $net] {
    foreach iterm [$reached getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && ($pin eq "SI" || ($pin eq "D" && [string match $scan_lockup_pattern [$master getName]]))} {
        return $iterm
      }
    }
  }
  return ""
}

# Find the port that a net reaches
proc scan_port {net} {
  foreach reached [repeated_nets $net] {
    foreach term [$reached getBTerms] {
      return [$term getName]
    }
  }
  return ""
}

# Trace each chain from scan_in to scan_out
set lengths {}
set chained 0
set problems {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} {
      lappend problems "chain $chain stops after $length flops at net [$net getName]"
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "D"} {
      if {[scan_port [[$inst findITerm Q] getNet]] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain does not end at scan_out\[$chain\]"
      }
      break
    }
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || $length > 100000} {
      lappend problems "chain $chain breaks at [$inst getName]"
      break
    }
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst $cells {
  incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}
puts "check_slice_routed: [llength $lengths] chains, lengths $lengths, $chained of $scan_flops scan flops chained"
if {[llength $lengths] != $scan_chains} {
  lappend problems "[llength $lengths] chains, not $scan_chains"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] > $scan_chain_max_length} {
  lappend problems "a chain is longer than $scan_chain_max_length flops"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $scan_chain_max_spread} {
  lappend problems "chain lengths differ by more than $scan_chain_max_spread"
}
if {$chained != $scan_flops} {
  lappend problems "[expr {$scan_flops - $chained}] scan flops are on no chain"
}
report "scan chains" $problems

if {$failures} {
  puts "check_slice_routed: FAIL, $failures rules broken"
  exit 1
}
puts "check_slice_routed: PASS"
