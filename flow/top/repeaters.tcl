# Spine repeater placement

set block [ord::get_db_block]
set die [$block getDieArea]
set lower [[$block findInst u_slice0] getBBox]
set upper [[$block findInst u_slice4] getBBox]
set anchor(left) [expr {[$lower xMin] / 2}]
set anchor(right) [expr {([[[$block findInst u_slice3] getBBox] xMax] + [$die xMax]) / 2}]
set anchor(centre) [expr {([[[$block findInst u_slice1] getBBox] xMax] + [[[$block findInst u_slice2] getBBox] xMin]) / 2}]

# Collect the spine rows and the cells already fixed in them
set spine_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [$lower yMax] && [$box yMax] <= [$upper yMin]} {
    lappend spine_rows $row
    set taken([$box yMin]) {}
  }
}
set spine_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $spine_rows]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    if {[info exists taken([$box yMin])]} {
      lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
  }
}

# Pack one stage into a column of the spine rows that run through x
proc place_stage {insts x} {
  global spine_rows taken
  set reach [ord::microns_to_dbu 10]
  set rows {}
  foreach row $spine_rows {
    set box [$row getBBox]
    if {[$box xMin] <= $x && [$box xMax] >= $x + $reach} {
      lappend rows $row
      set cursor([$box yMin]) $x
    }
  }
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set index 0
  foreach inst $insts {
    set row [lindex $rows [expr {$index % [llength $rows]}]]
    set row_box [$row getBBox]
    set y [$row_box yMin]
    set width [[$inst getMaster] getWidth]
    set left [expr {[$row_box xMin] + (($cursor($y) - [$row_box xMin]) / $site_width) * $site_width}]
    foreach span [lsort -integer -index 0 $taken($y)] {
      lassign $span span_left span_right
      if {$left < $span_right && $left + $width > $span_left} {
        set left $span_right
      }
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    lappend taken($y) [list $left [expr {$left + $width}]]
    set cursor($y) [expr {$left + $width}]
    incr index
  }
}

# Fix each stage at its share of the way between its anchors. A chain of repeaters
# has the same wire length wherever its stages sit, so the placer would bunch them.
foreach {pipe from to} $spine_pipes {
  set stages {}
  set pattern [format {^%s\.stage\\?\[(\d+)\\?\]} $pipe]
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName] -> stage]} {
      lappend members($pipe,$stage) $inst
      if {$stage ni $stages} {
        lappend stages $stage
      }
    }
  }
  set count [llength $stages]
  foreach stage [lsort -integer $stages] {
    set x [expr {$anchor($from) + ($stage + 1) * ($anchor($to) - $anchor($from)) / ($count + 1)}]
    place_stage $members($pipe,$stage) $x
    puts [format "%s stage %d: %d registers at x = %.1f um" $pipe $stage \
      [llength $members($pipe,$stage)] [ord::dbu_to_microns $x]]
  }
}

# Fix the chain of each end's reset synchronizer halfway to the centre
foreach {sync from to} $reset_synchronizers {
  set pattern [format {^%s\.(chain|spine)} $sync]
  set insts {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  set x [expr {($anchor($from) + $anchor($to)) / 2}]
  place_stage $insts $x
  puts [format "%s: %d registers at x = %.1f um" $sync [llength $insts] [ord::dbu_to_microns $x]]
}
