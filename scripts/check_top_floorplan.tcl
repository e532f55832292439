# Top floorplan check

source $::env(CHECK_SETTINGS)
set layout $::env(CHECK_LAYOUT)
puts "check_top_floorplan: reading $layout"
read_db $layout

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tolerance 1
set failures 0

proc report {rule problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "check_top_floorplan: PASS $rule"
    return
  }
  incr failures
  puts "check_top_floorplan: FAIL $rule ([llength $problems])"
  foreach problem [lrange $problems 0 9] {
    puts "  $problem"
  }
}

proc microns {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

proc dbu {value} {
  global dbu
  expr {round($value * $dbu)}
}

# Find the eight slices
set problems {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_cell} {
    lappend problems "u_slice$index is not a placed $slice_cell"
    continue
  }
  set slice($index) $inst
  set box($index) [$inst getBBox]
  puts [format "check_top_floorplan: u_slice%d at %s %s, %s" $index \
    [microns [$box($index) xMin]] [microns [$box($index) yMin]] [$inst getOrient]]
}
report "eight slices" $problems
if {[llength $problems]} {
  puts "check_top_floorplan: FAIL, the slices are missing"
  exit 1
}

# Check the rows and columns: slice i in column i % 4 from the left, row i / 4 from the bottom
set problems {}
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  if {$column > 0 && [$box($index) xMin] <= [$box([expr {$index - 1}]) xMin]} {
    lappend problems "u_slice$index is not right of u_slice[expr {$index - 1}]"
  }
  if {$index >= 4 && abs([$box($index) xMin] - [$box($column) xMin]) > $tolerance} {
    lappend problems "u_slice$index is not above u_slice$column"
  }
  set row_y [$box([expr {$index / 4 * 4}]) yMin]
  if {abs([$box($index) yMin] - $row_y) > $tolerance} {
    lappend problems "u_slice$index is off its row"
  }
}
report "rows and columns" $problems

# Check the channels between columns
set problems {}
foreach row {0 4} {
  for {set column 0} {$column < 3} {incr column} {
    set left $box([expr {$row + $column}])
    set right $box([expr {$row + $column + 1}])
    set gap [expr {[$right xMin] - [$left xMax]}]
    puts "check_top_floorplan: channel right of u_slice[expr {$row + $column}] [microns $gap] um"
    if {$gap > [dbu $channel_width] + $tolerance} {
      lappend problems "channel right of u_slice[expr {$row + $column}] is [microns $gap] um"
    }
  }
}
report "channels at most $channel_width um" $problems

# Check the spine between the rows
set problems {}
for {set column 0} {$column < 4} {incr column} {
  set spine [expr {[$box([expr {$column + 4}]) yMin] - [$box($column) yMax]}]
  puts "check_top_floorplan: spine above u_slice$column [microns $spine] um"
  if {abs($spine - [dbu $spine_height]) > $tolerance} {
    lappend problems "spine above u_slice$column is [microns $spine] um"
  }
}
report "spine of $spine_height um" $problems

# Check the end blocks
set problems {}
set left_end [expr {[$box(0) xMin] - [$die xMin]}]
set right_end [expr {[$die xMax] - [$box(3) xMax]}]
puts "check_top_floorplan: end blocks [microns $left_end] um and [microns $right_end] um"
foreach {side width} [list left $left_end right $right_end] {
  if {$width > [dbu $end_block_width] + $tolerance} {
    lappend problems "$side end block is [microns $width] um"
  }
}
report "end blocks at most $end_block_width um" $problems

# Check that every slice's pins face the spine: the lower row unmirrored, the upper row mirrored about x
set master [$slice(0) getMaster]
set pin_y 0.0
set pin_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set pin_box [$mpin getBBox]
    set pin_y [expr {$pin_y + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    incr pin_count
  }
}
set pins_on_top [expr {$pin_count && $pin_y / $pin_count > [$master getHeight] / 2.0}]
set expected [expr {$pins_on_top ? {R0 MX} : {MX R0}}]
puts "check_top_floorplan: slice pins on the [expr {$pins_on_top ? {top} : {bottom}}] edge of the master, rows $expected"
set problems {}
for {set index 0} {$index < 8} {incr index} {
  set orientation [lindex $expected [expr {$index / 4}]]
  if {[$slice($index) getOrient] ne $orientation} {
    lappend problems "u_slice$index is [$slice($index) getOrient], not $orientation"
  }
}
report "slice orientations" $problems

# Check the pin side of each interface
set central_left [$box(1) xMax]
set central_right [$box(2) xMin]
set sides {
  desc0_* left all
  rpt_* left all
  desc1_* right all
  clk bottom central
  rst_n bottom central
  tck bottom central
  trst_n bottom central
  tms bottom central
  tdi bottom central
  tdo bottom central
  scan_en top central
  test_mode top central
  scan_in* top central
  scan_out* top central
}
set problems {}
set placed_pins 0
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  set rule ""
  foreach {pattern side span} $sides {
    if {[string match $pattern $name]} {
      set rule [list $side $span]
      break
    }
  }
  if {$rule eq ""} {
    lappend problems "$name belongs to no interface"
    continue
  }
  lassign $rule side span
  foreach pin [$term getBPins] {
    foreach pin_box [$pin getBoxes] {
      incr placed_pins
      set edge [dict get [list left [$die xMin] right [$die xMax] bottom [$die yMin] top [$die yMax]] $side]
      set touches [dict get [list left [$pin_box xMin] right [$pin_box xMax] bottom [$pin_box yMin] top [$pin_box yMax]] $side]
      set centre_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
      if {$touches != $edge} {
        lappend problems "$name is not on the $side edge"
      } elseif {$span eq "central" && ($centre_x < $central_left || $centre_x > $central_right)} {
        lappend problems "$name at x [microns $centre_x] is outside the central channel"
      }
    }
  }
}
puts "check_top_floorplan: $placed_pins pin shapes"
report "pin sides by interface" $problems

# Check that no top cell lies over a slice
set problems {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set cell_box [$inst getBBox]
  for {set index 0} {$index < 8} {incr index} {
    if {[$cell_box xMin] < [$box($index) xMax] && [$cell_box xMax] > [$box($index) xMin] &&
        [$cell_box yMin] < [$box($index) yMax] && [$cell_box yMax] > [$box($index) yMin]} {
      lappend problems "[$inst getName] at [microns [$cell_box xMin]] [microns [$cell_box yMin]] over u_slice$index"
    }
  }
}
puts "check_top_floorplan: $cells top cells"
report "no top cell over a slice" $problems

if {$failures} {
  puts "check_top_floorplan: FAIL, $failures rules broken"
  exit 1
}
puts "check_top_floorplan: PASS"
