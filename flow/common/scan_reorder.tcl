# Scan flop order by clock leaf within each chain

# Find the scan input that a net reaches, directly or through buffers
proc reorder_next_scan_input {net} {
  set queue [list $net]
  for {set depth 0} {$depth < 8 && [llength $queue]} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ($pin eq "D" && [string match $::scan_lockup_master [$master getName]])} {
          return $iterm
        }
        if {[$master isBlock] || [$master isSequential] || ![string match BUF* [$master getName]]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set queue $next
  }
  return NULL
}

# Remove buffers left driving nothing once their scan input has moved
proc reorder_sweep {net} {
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
    if {![string match BUF* [[$inst getMaster] getName]]} {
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
    reorder_sweep $input
  }
}

# Order places by nearest neighbour from a start point
proc reorder_nearest {items start_x start_y} {
  set order {}
  set x $start_x
  set y $start_y
  while {[llength $items]} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    lassign $item x y
  }
  return $order
}

# Trace each chain from its port to its lock-up latch, and wire its flops again leaf by leaf
set chain_orders {}
set hops 0
set leaf_changes_before 0
set leaf_changes_after 0
set old_nets {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set first [reorder_next_scan_input [$port getNet]]
  if {$first eq "NULL" || [[$first getMTerm] getName] ne "SI"} {
    error "scan_reorder: scan_in\[$chain\] reaches no scan flop"
  }
  set head [$first getNet]
  set flops {}
  set load $first
  set previous_leaf ""
  while {[[$load getMTerm] getName] eq "SI"} {
    set flop [$load getInst]
    lappend flops $flop
    lappend old_nets [[$load getNet] getName]
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes_before
    }
    set previous_leaf $leaf
    set load [reorder_next_scan_input [[$flop findITerm QN] getNet]]
    if {$load eq "NULL" || [llength $flops] > 100000} {
      error "scan_reorder: chain $chain breaks after [$flop getName]"
    }
  }
  set latch [$load getInst]
  lappend old_nets [[$load getNet] getName]

  # Group the flops by leaf, take the leaves by nearest neighbour from the head or from the latest
  # clock arrival down, and the flops of each leaf by nearest neighbour
  set by_leaf [dict create]
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] [list $x $y $flop]
  }
  set leaves {}
  dict for {leaf members} $by_leaf {
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 0]
      incr sum_y [lindex $member 1]
    }
    lappend leaves [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $members]
  }
  lassign [[lindex $flops 0] getLocation] x y
  if {[info exists ::scan_order_by_arrival] && $::scan_order_by_arrival} {
    set leaves [lsort -real -decreasing -index 3 [lmap leaf $leaves {
      set flop [lindex $leaf 2 0 2]
      list {*}$leaf [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
    }]]
  } else {
    set leaves [reorder_nearest $leaves $x $y]
  }
  set ordered {}
  foreach leaf $leaves {
    foreach member [reorder_nearest [lindex $leaf 2] $x $y] {
      lappend ordered [lindex $member 2]
      lassign $member x y
    }
  }

  # Wire the chain again from its head net to its lock-up latch
  set previous $head
  set previous_leaf ""
  foreach flop $ordered {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
      incr leaf_changes_after
    }
    set previous_leaf $leaf
    incr hops
    set previous [[$flop findITerm QN] getNet]
  }
  lappend chain_orders $ordered
  [$latch findITerm D] disconnect
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] disconnect
  [$latch findITerm CLK] connect [[[lindex $ordered end] findITerm CLK] getNet]
  $latch setLocation {*}[[lindex $ordered end] getLocation]
  $latch setPlacementStatus PLACED
}
puts "scan_reorder: $chain chains, $hops flops, hops across clock leaves $leaf_changes_before before and $leaf_changes_after after"

# Write the new order over the stitch record, which the scan shift test compares with the netlist
if {[info exists scan_chain_record]} {
  set record [open $scan_chain_record w]
  set index 0
  foreach ordered $chain_orders {
    foreach flop $ordered {
      puts $record "$index [$flop getName]"
    }
    incr index
  }
  close $record
  puts "scan_reorder: wrote $scan_chain_record"
}

# Remove what fed the old links alone
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    reorder_sweep $net
  }
}
