# Port registers in the end blocks
#
# The registers that a data port of an end reaches with no other register between them
# are packed into the rows of that end block, next to the edge and in the order of their
# pins along it. The port budgets leave the path between such a register and its pin a
# fixed share of the period, and the port skew limit asks that these registers get their
# clock within 50 ps of each other, so they belong next to their pins and on short
# branches of one tree. Left to the placer, the report beat registers spread up to 200 um
# along the spine after the logic that feeds them.
#
# Sourced by place.tcl before global placement. The registers are fixed while the placer
# draws their other logic towards them, and freed again after it (release_port_registers).

set block [ord::get_db_block]
set die [$block getDieArea]
set die_middle [expr {([$die xMin] + [$die xMax]) / 2}]

# The end blocks lie between the die's sides and the outer edges of the slice columns
set slice_left ""
set slice_right ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_cell} {
    continue
  }
  set box [$inst getBBox]
  if {$slice_left eq "" || [$box xMin] < $slice_left} {
    set slice_left [$box xMin]
  }
  if {$slice_right eq "" || [$box xMax] > $slice_right} {
    set slice_right [$box xMax]
  }
}
if {$slice_left eq ""} {
  error "port_registers: no instance of $slice_cell"
}

# A register is a cell with a clock pin; a hardened block ends the search
proc is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Registers that a net reaches forward, through logic only
proc registers_after {start} {
  set found {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_register $master]} {
        lappend found $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

# Registers that drive a net, through logic only
proc registers_before {start} {
  set found {}
  set seen [dict create]
  set queue [list $start]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[is_register $master]} {
        lappend found $inst
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

# Collect each end's registers with the height of their pins
foreach side {left right} {
  set targets($side) [dict create]
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $end_block_ports {
    if {[string match $pattern $name]} {
      set matched 1
    }
  }
  if {!$matched || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin_box [$bterm getBBox]
  set side [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 < $die_middle ? "left" : "right"}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$bterm getIoType] eq "INPUT"} {
    set registers [registers_after [$bterm getNet]]
  } else {
    set registers [registers_before [$bterm getNet]]
  }
  foreach inst $registers {
    dict lappend targets($side) $inst $pin_y
  }
}

# Rows of each end block, and the fixed cells already in them
set end_rows(left) {}
set end_rows(right) {}
set rows_at [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= $slice_left} {
    lappend end_rows(left) $row
  } elseif {[$box xMin] >= $slice_right} {
    lappend end_rows(right) $row
  } else {
    continue
  }
  set occupied($row) {}
  dict lappend rows_at [$box yMin] $row
}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} {
    continue
  }
  foreach row [dict get $rows_at [$box yMin]] {
    set row_box [$row getBBox]
    if {[$box xMax] > [$row_box xMin] && [$box xMin] < [$row_box xMax]} {
      lappend occupied($row) [list [$box xMin] [$box xMax]]
    }
  }
}

# First free site of a row for a cell of this width, from the die's side inwards, or ""
proc free_place {row width side} {
  global occupied
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set spans [lsort -integer -index 0 $occupied($row)]
  if {$side eq "left"} {
    set x [$box xMin]
    foreach span $spans {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        set x [expr {[$box xMin] + (($right - [$box xMin] + $site - 1) / $site) * $site}]
      }
    }
    return [expr {$x + $width <= [$box xMax] ? $x : ""}]
  }
  set x [expr {[$box xMax] - $width}]
  set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
  foreach span [lreverse $spans] {
    lassign $span left right
    if {$x < $right && $x + $width > $left} {
      set x [expr {[$box xMin] + (($left - $width - [$box xMin]) / $site) * $site}]
    }
  }
  return [expr {$x >= [$box xMin] ? $x : ""}]
}

# Pack each end's registers into the row nearest their pins that has room
set port_registers {}
foreach side {left right} {
  set order {}
  dict for {inst heights} $targets($side) {
    if {[$inst isFixed]} {
      continue
    }
    set sum 0
    foreach height $heights {
      set sum [expr {$sum + $height}]
    }
    lappend order [list $inst [expr {$sum / [llength $heights]}]]
  }
  set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $end_rows($side)]
  set largest 0
  foreach item [lsort -integer -index 1 $order] {
    lassign $item inst target
    set width [[$inst getMaster] getWidth]
    set best ""
    foreach row $rows {
      set box [$row getBBox]
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $target)}]
      if {$best ne "" && $distance >= $best_distance} {
        continue
      }
      set x [free_place $row $width $side]
      if {$x ne ""} {
        set best $row
        set best_x $x
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "port_registers: no room in the $side end block for [$inst getName]"
    }
    $inst setOrient [$best getOrient]
    $inst setLocation $best_x [[$best getBBox] yMin]
    $inst setPlacementStatus FIRM
    lappend occupied($best) [list $best_x [expr {$best_x + $width}]]
    lappend port_registers $inst
    set largest [expr {max($largest, $best_distance)}]
  }
  puts [format "port registers, %s end: %d, at most %.1f um from their pins' height" $side [llength $order] \
    [ord::dbu_to_microns $largest]]
}

# Free the port registers for legalization and repair once the placer has drawn the rest
proc release_port_registers {} {
  foreach inst $::port_registers {
    $inst setPlacementStatus PLACED
  }
}
