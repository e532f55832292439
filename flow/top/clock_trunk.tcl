# Top clock trunk

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
source $::env(FLOW_DIR)/settings_clock.tcl
read_db $::env(RESULTS_DIR)/3_scan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Find the slices, their clk pins and the spine between the rows
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "clock trunk: [llength $slices] slices found, 8 expected"
}
set slice_left [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] xMin}]]
set slice_right [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] xMax}]]
set lower_top [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set upper_bottom [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set spine_y [expr {($lower_top + $upper_bottom) / 2}]

# Group the slice pins into columns by their x
set columns [dict create]
foreach inst $slices {
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict lappend columns $x $pin
}
set column_xs [lsort -integer [dict keys $columns]]
if {[llength $column_xs] != 4} {
  error "clock trunk: slice clk pins stand in [llength $column_xs] columns, 4 expected"
}

# Place the centre at the middle of the central channel, which holds the clk pin
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set channel_left [tcl::mathfunc::max {*}[lmap inst $slices {
  expr {[[$inst getBBox] xMax] <= $pin_x ? [[$inst getBBox] xMax] : 0}
}]]
set channel_right [tcl::mathfunc::min {*}[lmap inst $slices {
  expr {[[$inst getBBox] xMin] >= $pin_x ? [[$inst getBBox] xMin] : [$die xMax]}
}]]
set centre_x [expr {($channel_left + $channel_right) / 2}]
puts [format "clock trunk: channel %.3f to %.3f um, spine at y = %.3f um" \
  [expr {$channel_left / double($dbu)}] [expr {$channel_right / double($dbu)}] [expr {$spine_y / double($dbu)}]]

source $::env(FLOW_DIR)/clock_cells.tcl

# Build the trunk nodes
set offset [expr {round($end_node_offset * $dbu)}]
set left_end_x [expr {$slice_left - $offset}]
set right_end_x [expr {$slice_right + $offset}]
set row_y [expr {$pin_y + 1000}]
set root [clock_cell clock_root $trunk_master $centre_x $row_y]
set centre [clock_cell clock_centre $trunk_master $centre_x $spine_y]
set nodes [dict create]
set feeds [dict create]
foreach x $column_xs index {0 1 2 3} {
  dict set nodes $index [clock_cell clock_column$index $trunk_master $x $spine_y]
  dict set feeds $index [clock_cell clock_column${index}_feed $feed_master [expr {$x + 1500}] $spine_y]
}
set left_end [clock_cell clock_left_end $trunk_master $left_end_x $spine_y]
set right_end [clock_cell clock_right_end $trunk_master $right_end_x $spine_y]

# Link two trunk nodes, with repeaters spread evenly where the span exceeds the segment limit
set repeaters {}
proc link {from to} {
  global trunk_master trunk_segment_limit dbu repeaters
  lassign [$from getLocation] from_x from_y
  lassign [$to getLocation] to_x to_y
  set span [expr {(abs($to_x - $from_x) + abs($to_y - $from_y)) / double($dbu)}]
  set count [expr {int(ceil($span / $trunk_segment_limit)) - 1}]
  set head $to
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / ($count + 1)}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / ($count + 1)}]
    set repeater [clock_cell [$to getName]_repeater$index $trunk_master $x $y]
    drive $repeater [list $head]
    lappend repeaters $repeater
    set head $repeater
  }
  return $head
}

# Connect the trunk from the pin up the channel, then outwards along the spine
[$root findITerm A] connect $clock_net
drive $root [list [link $root $centre]]
drive $centre [list [link $centre [dict get $nodes 1]] [link $centre [dict get $nodes 2]]]
drive [dict get $nodes 1] [list [link [dict get $nodes 1] [dict get $nodes 0]] [dict get $feeds 1]]
drive [dict get $nodes 0] [list [link [dict get $nodes 0] $left_end] [dict get $feeds 0]]
drive [dict get $nodes 2] [list [link [dict get $nodes 2] [dict get $nodes 3]] [dict get $feeds 2]]
drive [dict get $nodes 3] [list [link [dict get $nodes 3] $right_end] [dict get $feeds 3]]
set trunk_nets [lmap inst [list $root $centre {*}[dict values $nodes] $left_end $right_end {*}$repeaters] {
  [[$inst findITerm Y] getNet] getName
}]

# Find the data ports of each end by the die edge they stand on
set end_ports {left {} right {}}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} {
    dict lappend end_ports left $bterm
  } elseif {[$box xMax] == [$die xMax]} {
    dict lappend end_ports right $bterm
  }
}

# A register is a cell with a clock pin that is not a clock gate or a block
proc register_clock {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# Walk from a net through logic alone to the registers it meets, forward from an input's net and
# backward from an output's
proc registers_through {net direction} {
  set found {}
  set seen [dict create]
  set queue [list [list $net $direction]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net direction
    set queue [lrange $queue 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
      set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
      if {!$forward && !$backward} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set clock [register_clock $inst]
      if {$clock ne ""} {
        lappend found $clock
        continue
      }
      foreach other [$inst getITerms] {
        set next [$other getNet]
        if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
          continue
        }
        if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
          lappend queue [list $next $direction]
        }
      }
    }
  }
  return $found
}

# Trace a register clock pin up to the cell that stands on clk
proc clk_sink {iterm clock_net} {
  while {[$iterm getNet] ne $clock_net} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm ""
    foreach input [[$driver getInst] getITerms] {
      if {[[$input getMTerm] getName] in {CLK A}} {
        set iterm $input
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return $iterm
}

# Put every sink of a port register in its end's port branch
set port_sinks [dict create]
foreach side {left right} {
  set count 0
  foreach bterm [dict get $end_ports $side] {
    foreach clock [registers_through [$bterm getNet] [$bterm getIoType]] {
      set sink [clk_sink $clock $clock_net]
      if {$sink ne "" && ![dict exists $port_sinks $sink]} {
        dict set port_sinks $sink $side
        incr count
      }
    }
  }
  puts "clock trunk: $side port branch has $count sinks on clk"
}

# Put every plain register on a path through a slice's pins in that slice's column branch, where it
# stands within the column, or else in the branch of the nearest column on the slice's side of the
# centre, where it stands in the spine
# The column's feed, or the column node on the way to the slice, is then the last cell that the register
# and the slice share; hung from the centre, such a register shared only the centre node with its slice
# (1,010 ps of unshared clock). Registers in the end blocks keep their end branch, which hangs below the
# outer column node. Clock gates stay on their nearest node: with the gated u_steer entries, a column
# branch grew too slow to balance. The scan pins are left out, since their paths are timed at the shift
# clock.
set column_of_x [dict create]
foreach x $column_xs index {0 1 2 3} {
  dict set column_of_x $x $index
}
set channel [expr {$channel_right - $channel_left}]
set slice_sinks [dict create]
set shared 0
set outside 0
foreach inst $slices {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set column [dict get $column_of_x $pin_x]
  set column_left [expr {[[$inst getBBox] xMin] - $channel / 2}]
  set column_right [expr {[[$inst getBBox] xMax] + $channel / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match scan* [[$iterm getMTerm] getName]]} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "INPUT" : "OUTPUT"}]
    foreach clock [registers_through $net $direction] {
      set sink [clk_sink $clock $clock_net]
      if {$sink ne $clock || [dict exists $port_sinks $sink]} {
        continue
      }
      set sink_x [lindex [[$sink getInst] getLocation] 0]
      set branch_column $column
      if {$sink_x < $slice_left || $sink_x > $slice_right} {
        continue
      } elseif {$sink_x < $column_left || $sink_x > $column_right} {
        set best ""
        foreach x $column_xs index {0 1 2 3} {
          if {($x < $centre_x) == ($pin_x < $centre_x) && ($best eq "" || abs($sink_x - $x) < $best)} {
            set best [expr {abs($sink_x - $x)}]
            set branch_column $index
          }
        }
        incr outside
      }
      if {[dict exists $slice_sinks $sink] && [dict get $slice_sinks $sink] != $branch_column} {
        incr shared
        continue
      }
      dict set slice_sinks $sink $branch_column
    }
  }
}
puts "clock trunk: [dict size $slice_sinks] registers serve slice pins, $outside of them outside their column, $shared serve two columns"

# Hang every other sink on the nearest node along the spine
set branch_sinks [dict create]
set node_xs [list left_end $left_end_x centre $centre_x]
foreach x $column_xs index {0 1 2 3} {
  lappend node_xs column$index $x
}
lappend node_xs right_end $right_end_x
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || $inst eq $root} {
    continue
  }
  if {[dict exists $port_sinks $iterm]} {
    dict lappend branch_sinks [dict get $port_sinks $iterm]_port $iterm
    continue
  }
  if {[dict exists $slice_sinks $iterm]} {
    dict lappend branch_sinks column[dict get $slice_sinks $iterm] $iterm
    continue
  }
  lassign [$inst getLocation] x y
  if {$x < $slice_left} {
    set branch left_end
  } elseif {$x > $slice_right} {
    set branch right_end
  } else {
    set branch ""
    set best ""
    foreach {name node_x} $node_xs {
      if {$name in {left_end right_end}} {
        continue
      }
      if {$best eq "" || abs($x - $node_x) < $best} {
        set best [expr {abs($x - $node_x)}]
        set branch $name
      }
    }
  }
  dict lappend branch_sinks $branch $iterm
}

# Make the branch buffers beside their nodes and move their sinks onto them
set branch_nodes [dict create left_port $left_end left_end $left_end right_port $right_end right_end $right_end centre $centre]
foreach index {0 1 2 3} {
  dict set branch_nodes column$index [dict get $feeds $index]
}
set branches {}
foreach branch [lsort [dict keys $branch_sinks]] {
  set node [dict get $branch_nodes $branch]
  lassign [$node getLocation] x y
  set shift [expr {[string match right* $branch] ? -3000 : 3000}]
  set buffer [clock_cell clock_branch_$branch $branch_master [expr {$x + $shift}] [expr {$y + 540}]]
  drive $node [list $buffer]
  drive $buffer [dict get $branch_sinks $branch]
  lappend branches [[$buffer findITerm Y] getNet]
  puts "clock trunk: branch $branch has [llength [dict get $branch_sinks $branch]] sinks"
}

# Feed each column's slice pins from its feed
foreach index {0 1 2 3} {
  drive [dict get $feeds $index] [dict get $columns [lindex $column_xs $index]]
}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] ne $root} {
    error "clock trunk: [[$iterm getInst] getName] is still on clk"
  }
}

# Connect the supplies, legalize and fix the trunk in place
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
check_placement

write_db $::env(RESULTS_DIR)/3_trunk.odb
puts "clock trunk: wrote $::env(RESULTS_DIR)/3_trunk.odb with [llength $trunk_nets] trunk nets and [llength $branches] branches"
