# Clock cells at chosen sites

# Snap a point to the nearest row site of the top
proc site_near {x y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    set distance [expr {abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set pitch [[$row getSite] getWidth]
      set site_x [expr {[$box xMin] + (($x - [$box xMin]) / $pitch) * $pitch}]
      set best [list $distance $site_x [$box yMin] [$row getOrient]]
    }
  }
  if {$best eq ""} {
    error "clock cells: no row at x = [expr {$x / 1000.0}] um"
  }
  return [lrange $best 1 end]
}

# Make one clock cell at a site, driving a new net
proc clock_cell {name master_name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  lassign [site_near $x $y] site_x site_y orient
  $inst setOrient $orient
  $inst setLocation $site_x $site_y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# Move loads, cells or pins, onto the net of a driver
proc drive {driver loads} {
  set net [[$driver findITerm Y] getNet]
  foreach load $loads {
    set iterm [expr {[string match *dbITerm* $load] ? $load : [$load findITerm A]}]
    $iterm disconnect
    $iterm connect $net
  }
}

# List the register clock pins below a net, leaving out those behind an inverter
proc registers_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp {^(ICG|BUF)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $pins
}

# Mean rising arrival at a list of pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# List the pads in front of a cell, nearest first
proc pads_of {cell} {
  set pads {}
  set head $cell
  while {1} {
    set driver ""
    foreach iterm [[[$head findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match [$cell getName]_pad* [$driver getName]]} {
      return $pads
    }
    lappend pads $driver
    set head $driver
  }
}

# Take every pad away from a cell
proc strip_pads {cell} {
  set pads [pads_of $cell]
  if {![llength $pads]} {
    return
  }
  set net [[[lindex $pads end] findITerm A] getNet]
  set input [$cell findITerm A]
  $input disconnect
  foreach pad $pads {
    set output [[$pad findITerm Y] getNet]
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
  }
  $input connect $net
}

# Put pads in front of the head of a cell's pad chain, each beside the last
proc add_pads {cell count} {
  global pad_master
  set head [lindex [list $cell {*}[pads_of $cell]] end]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$head findITerm A] getNet]
    lassign [$head getLocation] x y
    set name [$cell getName]_pad[incr ::pad_count]
    while {[[ord::get_db_block] findInst $name] ne "NULL"} {
      set name [$cell getName]_pad[incr ::pad_count]
    }
    set pad [clock_cell $name $pad_master [expr {$x - 600}] $y]
    [$pad findITerm A] connect $net
    drive $pad [list $head]
    set head $pad
  }
}
set pad_count 0

# Take pads away from the head of a cell's pad chain
proc remove_pads {cell count} {
  for {set index 0} {$index < $count} {incr index} {
    set pads [pads_of $cell]
    if {![llength $pads]} {
      return
    }
    set head [lindex $pads end]
    set input [[$head findITerm A] getNet]
    set output [[$head findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $head
    odb::dbNet_destroy $output
  }
}

# List the slice clk pins that a column's feed drives
proc column_slice_pins {index} {
  set feed [[ord::get_db_block] findInst clock_column${index}_feed]
  return [lmap iterm [[[$feed findITerm Y] getNet] getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }]
}
