# Slice macro placement

# The pins of the slice face the spine at the top edge, so the far edge is the bottom of the core.
# Every macro has its pins on its west edge in R0, and MY turns them east.

# Find the instances of one master, in name order
proc macros_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  if {[llength $found] != 2 && [llength $found] != 4} {
    error "macros: expected 2 or 4 instances of $master, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Round down to a grid
proc snap_down {value grid} {
  expr {floor($value / $grid + 1e-9) * $grid}
}

# Fix a macro with its lower left corner at x, y
proc place_bank {inst x y orient} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-5s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# Read the macro sizes from their masters
set table_banks [macros_of $block $table_master]
set table_width [expr {[[[lindex $table_banks 0] getMaster] getWidth] / double($dbu)}]
set heap_widths {}
set heap_heights {}
foreach master $heap_masters {
  set heap_master [[lindex [macros_of $block $master] 0] getMaster]
  lappend heap_widths [expr {[$heap_master getWidth] / double($dbu)}]
  lappend heap_heights [expr {[$heap_master getHeight] / double($dbu)}]
}

# Place one way pair of table banks at each end of the far edge, facing inward across its channel
set pair_width [expr {2 * $table_width + $table_channel}]
set pair_origins [list $core_x0 [snap_down [expr {$core_x1 - $pair_width}] $macro_grid_x]]
foreach pair $table_pairs pair_x $pair_origins {
  set left [lindex $table_banks [lindex $pair 0]]
  set right [lindex $table_banks [lindex $pair 1]]
  set right_x [snap_down [expr {$pair_x + $table_width + $table_channel}] $macro_grid_x]
  place_bank $left $pair_x $core_y0 MY
  place_bank $right $right_x $core_y0 R0
}

# Stack the heap banks in the middle, level 8 on the far edge and level 6 nearest the flop levels
# Left and right children face each other across the channel of their compare and select.
set heap_center [expr {($core_x0 + $core_x1) / 2}]
set level_y $core_y0
foreach master $heap_masters width $heap_widths height $heap_heights {
  set banks [macros_of $block $master]
  set left_x [snap_down [expr {$heap_center - $heap_channel / 2 - $width}] $macro_grid_x]
  set right_x [snap_down [expr {$heap_center + $heap_channel / 2}] $macro_grid_x]
  place_bank [lindex $banks 0] $left_x $level_y MY
  place_bank [lindex $banks 1] $right_x $level_y R0
  set level_y [expr {ceil(($level_y + $height + $heap_level_gap) / $macro_grid_y) * $macro_grid_y}]
}

# Keep cells out of the halo around each macro
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}
