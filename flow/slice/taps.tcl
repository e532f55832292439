# Taps in short rows

# Put a tap at the start of every row segment that has none.
# The tap inserter skips rows under about 14 um beside a macro, which would leave their cells without a tap.
set tap_cell [[ord::get_db] findMaster $tap_master]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_cell} {
    set location [$inst getLocation]
    dict lappend taps_by_row [lindex $location 1] [lindex $location 0]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set covered 0
  if {[dict exists $taps_by_row $row_y]} {
    foreach tap_x [dict get $taps_by_row $row_y] {
      if {$tap_x >= [$box xMin] && $tap_x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {!$covered} {
    set inst [odb::dbInst_create $block $tap_cell "TAP_SHORT_ROW_$added"]
    $inst setOrient [$row getOrient]
    $inst setLocation [$box xMin] $row_y
    $inst setPlacementStatus FIXED
    incr added
  }
}
puts "taps: added $added taps to short rows"
