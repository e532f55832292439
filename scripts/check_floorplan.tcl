# Floorplan check

# Read the flow settings
source $::env(CHECK_SETTINGS)

# Read the technology, the cells and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

# Print the outcome of one rule
proc report {rule problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "check_floorplan: PASS $rule"
    return
  }
  incr failures
  puts "check_floorplan: FAIL $rule ([llength $problems])"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

# Turn database units into microns
proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# Check the utilization of cells, taps and macros over the core
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {$area / ([$core dx] * double([$core dy]))}]
puts [format "check_floorplan: utilization %.3f, band %.2f to %.2f" $utilization $utilization_min $utilization_max]
set problems {}
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  lappend problems [format "utilization %.3f" $utilization]
}
report utilization $problems

# Check that each macro lies in the core, on the grid, in a legal orientation
set grid_x [expr {round($macro_grid_x * $dbu)}]
set grid_y [expr {round($macro_grid_y * $dbu)}]
set manufacturing_grid [$tech getManufacturingGrid]
set problems {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $manufacturing_grid || [$box yMin] % $manufacturing_grid ||
      [$box xMin] % $grid_x || [$box yMin] % $grid_y} {
    lappend problems "$name at [microns [$box xMin]] [microns [$box yMin]] is off the macro grid"
  }
  if {[$inst getOrient] ni $legal_orientations} {
    lappend problems "$name has orientation [$inst getOrient]"
  }
}
report "macro placement" $problems

# Check that no cell lies within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set problems {}
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend problems "[$inst getName] inside the keep-out of $macro"
    }
  }
}
report keep-out $problems

# Check that every supply pin of every cell and macro is on its net
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
report "supply pins connected" $problems

# Check that the signal pins lie on the spine edge, on the pin layer
set edge_coordinate [dict get [list top [$die yMax] bottom [$die yMin] left [$die xMin] right [$die xMax]] $pin_edge]
set problems {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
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
report "signal pins on the $pin_edge edge on $pin_layer" $problems

# Check that no metal lies above the top routing layer
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set problems {}
if {$top_level > [[$tech findLayer $reserved_layer] getRoutingLevel]} {
  lappend problems "the flow routes up to $max_routing_layer"
}
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach part [$box getViaBoxes] {
          lappend shapes [list [$net getName] $part]
        }
      } else {
        lappend shapes [list [$net getName] $box]
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      lappend shapes [list [$term getName] $box]
    }
  }
}
foreach shape $shapes {
  lassign $shape owner box
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
    lappend problems "$owner has metal on [$layer getName]"
  }
}
report "no metal above $max_routing_layer" $problems

# Check that every third M6 track is blocked over the whole slice and free of slice metal
set m6 [$tech findLayer $reserved_layer]
set tracks [[$block findTrackGrid $m6] getGridY]
set half_width [expr {[$m6 getWidth] / 2}]
set reserved {}
set index 0
foreach track $tracks {
  if {$index % $reserved_every == $reserved_phase} {
    lappend reserved $track
  }
  incr index
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set blocked [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set problems {}
foreach track $reserved {
  if {![dict exists $blocked $track]} {
    lappend problems "reserved track at [microns $track] has no obstruction"
  }
}
set first [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $first}]
foreach shape $shapes {
  lassign $shape owner box
  if {[$box getTechLayer] ne $m6} {
    continue
  }
  set low [expr {int(ceil(double([$box yMin] - $half_width - $first) / $pitch))}]
  set high [expr {int(floor(double([$box yMax] + $half_width - $first) / $pitch))}]
  for {set index [expr {max($low, 0)}]} {$index <= $high} {incr index} {
    set track [expr {$first + $index * $pitch}]
    if {$index % $reserved_every == $reserved_phase && [$box yMin] < $track + $half_width && [$box yMax] > $track - $half_width} {
      lappend problems "$owner has M6 metal on the reserved track at [microns $track]"
    }
  }
}
report "reserved $reserved_layer tracks ([llength $reserved] of [llength $tracks])" $problems

# Check the scan chains, their lengths, lock-up latches and ends

# Follow a net through single-input cells, which repair adds, and list the nets reached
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

# Find the port that a net reaches
proc scan_port {net} {
  foreach reached [repeated_nets $net] {
    foreach term [$reached getBTerms] {
      return $term
    }
  }
  return ""
}

# Find the scan input or lock-up latch that a net feeds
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

set lengths {}
set chained 0
set problems {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} {
      lappend problems "chain $chain stops after $length flops at net [$net getName]"
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "D"} {
      set ends_at [scan_port [[$inst findITerm Q] getNet]]
      if {$ends_at eq "" || [$ends_at getName] ne "scan_out\[$chain\]"} {
        lappend problems "chain $chain does not end at scan_out\[$chain\]"
      }
      break
    }
    incr length
    set last [$inst getName]
    set net [[$inst findITerm QN] getNet]
    if {$length > 100000 || $net eq "NULL"} {
      lappend problems "chain $chain breaks at $last"
      break
    }
  }
  if {$last ne "" && [string match $scan_sync_first_stage $last]} {
    lappend problems "chain $chain ends on the synchronizer stage $last"
  }
  lappend lengths $length
  incr chained $length
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
puts "check_floorplan: [llength $lengths] chains, lengths $lengths, $chained of $scan_flops scan flops chained"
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
  puts "check_floorplan: FAILED $failures rules"
  exit 1
}
puts "check_floorplan: all rules passed"
