# Top spare groups

# Collect the top's own logic cells
set logic_points {}
dict for {name status} $start_status {
  set instance [$block findInst $name]
  set master [$instance getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  lassign [$instance getLocation] x y
  lappend logic_points [list $x $y]
}

# Split them into columns of equal count, and each column into rows
set spare_points {}
set by_x [lsort -integer -index 0 $logic_points]
set column_size [expr {[llength $by_x] / $spare_columns}]
for {set column 0} {$column < $spare_columns} {incr column} {
  set first [expr {$column * $column_size}]
  set last [expr {$column == $spare_columns - 1 ? [llength $by_x] - 1 : $first + $column_size - 1}]
  set by_y [lsort -integer -index 1 [lrange $by_x $first $last]]
  set row_size [expr {[llength $by_y] / $spare_rows}]
  for {set row 0} {$row < $spare_rows} {incr row} {
    set part [lrange $by_y [expr {$row * $row_size}] [expr {($row + 1) * $row_size - 1}]]
    set middle [lindex $part [expr {[llength $part] / 2}]]
    set xs [lsort -integer [lmap point $part {lindex $point 0}]]
    lappend spare_points [list [lindex $xs [expr {[llength $xs] / 2}]] [lindex $middle 1]]
  }
}

# Make each group: its cells, a low tie on every input and a free high tie
set spare_instances {}
set spare_report [open $reports/eco_spares.txt w]
puts $spare_report "group x_um y_um cells"
set group 0
foreach point $spare_points {
  lassign $point x y
  set prefix ${eco_prefix}spare${group}_
  set low_net [odb::dbNet_create $block ${prefix}low]
  set members {}
  set tie_low [new_instance $spare_tie_low ${prefix}tie_low]
  [$tie_low findITerm L] connect $low_net
  lappend members $tie_low [new_instance $spare_tie_high ${prefix}tie_high]
  foreach {master_name count} $spare_cells {
    regsub {_ASAP7_75t_.*} $master_name {} short
    for {set index 0} {$index < $count} {incr index} {
      set instance [new_instance $master_name ${prefix}${short}_$index]
      foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $low_net
        }
      }
      lappend members $instance
    }
  }

  # Hold the combinational spares and the ties against repair; the flops stay free
  foreach instance $members {
    if {![[$instance getMaster] isSequential]} {
      $instance setDoNotTouch 1
    }
    $instance setLocation $x $y
    $instance setPlacementStatus PLACED
  }
  lappend spare_instances {*}$members
  lappend touched_nets $low_net
  puts $spare_report [format "%d %.1f %.1f %d" $group [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}] [llength $members]]
  incr group
}
close $spare_report
puts "eco: [llength $spare_instances] spare cells in $group groups (eco_spares.txt)"
