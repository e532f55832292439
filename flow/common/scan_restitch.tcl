# Scan chain order by clock leaf

# Find the net behind a port that reaches a scan input, through the port's buffers
proc restitch_head_net {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $net
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set next [$pin getNet]
        }
      }
    }
    set net $next
  }
  error "scan_restitch: [$bterm getName] reaches no scan input"
}

# Remove buffers left driving nothing once their scan input has moved
proc restitch_sweep {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [llength [$inst getITerms]] > 4} {
      return
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    restitch_sweep $input
  }
}

# Note the head net and the lock-up latch of each chain
set head_nets {}
set lockups {}
for {set index 0} {$index < $scan_chains} {incr index} {
  lappend head_nets [restitch_head_net [$block findBTerm "scan_in\[$index\]"]]
  set latch [$block findInst "scan_lockup_$index"]
  if {$latch eq "NULL"} {
    error "scan_restitch: no lock-up latch on chain $index"
  }
  lappend lockups $latch
}

# Collect the scan flops by leaf, keeping each synchronizer's first stage with its second
set leaves [dict create]
set flop_count 0
set old_nets {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_sync_first_stage $name]} {
    set members [list $inst [$block findInst [string map {stage1 stage2} $name]]]
  } elseif {[string match [string map {stage1 stage2} $scan_sync_first_stage] $name]} {
    continue
  } else {
    set members [list $inst]
  }
  set leaf [[$inst findITerm CLK] getNet]
  set leaf_name [expr {$leaf eq "NULL" ? "" : [$leaf getName]}]
  lassign [$inst getLocation] x y
  dict lappend leaves $leaf_name [list $x $y [string match SDFL* $master_name] $members]
  incr flop_count [llength $members]
  foreach member $members {
    set net [[$member findITerm SI] getNet]
    if {$net ne "NULL"} {
      lappend old_nets [$net getName]
    }
  }
}
puts "scan_restitch: $flop_count scan flops on [dict size $leaves] clock leaves"

# Take the leaves from left to right by their mean place, and cut them into chains of equal length
set keyed {}
dict for {leaf units} $leaves {
  set sum_x 0
  set sum_y 0
  foreach unit $units {
    incr sum_x [lindex $unit 0]
    incr sum_y [lindex $unit 1]
  }
  set count [llength $units]
  lappend keyed [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] [lsort -integer -index 0 $units]]
}
set per_chain [expr {double($flop_count) / $scan_chains}]
set chains {}
set chain {}
set count 0
foreach entry [lsort -integer -index 0 $keyed] {
  lassign $entry leaf_x leaf_y units
  foreach unit $units {
    lappend chain [list $leaf_x $leaf_y $unit]
    incr count [llength [lindex $unit 3]]
    if {$count >= round($per_chain * ([llength $chains] + 1)) && [llength $chains] < $scan_chains - 1} {
      lappend chains $chain
      set chain {}
    }
  }
}
lappend chains $chain

# Order places by nearest neighbour from a start point
proc restitch_nearest {units x y} {
  set order {}
  while {[llength $units]} {
    set best 0
    set best_distance -1
    set index 0
    foreach unit $units {
      set distance [expr {abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend order $unit
    lassign $unit x y
  }
  return $order
}

# Run each chain down through the leaves of its left half and up through those of its right half,
# each leaf's flops by nearest neighbour, falling-edge flops first
set top_y [[$block getDieArea] yMax]
set ordered_chains {}
foreach chain $chains {
  set groups [dict create]
  foreach item $chain {
    lassign $item leaf_x leaf_y unit
    dict lappend groups [list $leaf_x $leaf_y] $unit
  }
  set leaf_xs [lsort -integer -unique [lmap key [dict keys $groups] {lindex $key 0}]]
  set middle [lindex $leaf_xs [expr {[llength $leaf_xs] / 2}]]
  set down {}
  set up {}
  dict for {key units} $groups {
    lassign $key leaf_x leaf_y
    if {$leaf_x < $middle} {
      lappend down [list [expr {-$leaf_y}] $units]
    } else {
      lappend up [list $leaf_y $units]
    }
  }
  set x [lindex $leaf_xs 0]
  set y $top_y
  set path {}
  foreach group [concat [lsort -integer -index 0 $down] [lsort -integer -index 0 $up]] {
    foreach unit [restitch_nearest [lindex $group 1] $x $y] {
      lappend path $unit
      lassign $unit x y
    }
  }
  set flops {}
  foreach edge {1 0} {
    foreach unit $path {
      if {[lindex $unit 2] == $edge} {
        lappend flops {*}[lindex $unit 3]
      }
    }
  }
  lappend ordered_chains $flops
}

# Wire each chain again from its head net to its lock-up latch
set index 0
set hops 0
set leaf_changes 0
foreach flops $ordered_chains {
  set previous [lindex $head_nets $index]
  set previous_leaf ""
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes
    }
    set previous_leaf $leaf
    incr hops
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_relink_$hops"]
      $output connect $previous
    }
  }
  set last [lindex $flops end]
  set latch [lindex $lockups $index]
  [$latch findITerm D] disconnect
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  puts "scan_restitch: chain $index has [llength $flops] flops"
  incr index
}
puts "scan_restitch: $leaf_changes of $hops hops change clock leaf"

# Remove what fed the old links alone
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    restitch_sweep $net
  }
}
