# Scan chain stitching

set stitch_db [ord::get_db]

# Find or make the net on a pin
proc stitch_net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Remove the cells that only fed a net that has lost its last load, such as the buffers on scan_out
proc stitch_sweep {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  if {[llength [$net getBTerms]]} {
    return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set outputs 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} {
        incr outputs
      }
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {$outputs != 1 || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    stitch_sweep $input
  }
}

# Group loads by place and drive each group from a new buffer, returning the buffers' inputs
proc stitch_buffer_loads {block loads fanout master prefix} {
  set dbu [$block getDbUnitsPerMicron]
  set column [expr {10 * $dbu}]
  set keyed {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    set strip [expr {$x / $column}]
    set order [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $order $iterm $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set inputs {}
  set group 0
  for {set first 0} {$first < [llength $keyed]} {incr first $fanout} {
    set members [lrange $keyed $first [expr {$first + $fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_x [lindex $member 3]
      incr sum_y [lindex $member 4]
    }
    set buffer [odb::dbInst_create $block $master ${prefix}_$group]
    set net [odb::dbNet_create $block ${prefix}_net_$group]
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set load [lindex $member 2]
      $load disconnect
      $load connect $net
    }
    foreach pin [$buffer getITerms] {
      if {[$pin isOutputSignal]} {
        $pin connect $net
      } elseif {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    incr group
  }
  return $inputs
}

# Collect the scan flops, keeping each synchronizer's first stage with its second
set units {}
set flop_count 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match SDF* $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_sync_first_stage $name]} {
    set second [$block findInst [string map {stage1 stage2} $name]]
    if {$second eq "NULL"} {
      error "scan_stitch: no second stage for $name"
    }
    set members [list $inst $second]
  } elseif {[string match [string map {stage1 stage2} $scan_sync_first_stage] $name]} {
    continue
  } else {
    set members [list $inst]
  }
  lassign [$inst getLocation] x y
  set falling [string match SDFL* $master_name]
  lappend units [list $x $y $falling $members]
  incr flop_count [llength $members]
}
puts "scan_stitch: $flop_count scan flops in [llength $units] units"

# Cut the slice into vertical strips of equal flop count, one chain a strip
set units [lsort -integer -index 0 $units]
set per_chain [expr {double($flop_count) / $scan_chains}]
set chains {}
set chain {}
set count 0
foreach unit $units {
  lappend chain $unit
  incr count [llength [lindex $unit 3]]
  if {$count >= round($per_chain * ([llength $chains] + 1)) && [llength $chains] < $scan_chains - 1} {
    lappend chains $chain
    set chain {}
  }
}
lappend chains $chain

# Order each chain down the left half of its strip and up the right half, falling-edge flops first
set ordered_chains {}
foreach chain $chains {
  set half [expr {[llength $chain] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $chain 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $chain $half end]]
  set path [concat $down $up]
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

# Wire each chain from scan_in[i] through its flops and a lock-up latch to scan_out[i]
set lockup [$stitch_db findMaster $scan_lockup_master]
set index 0
set link 0
foreach flops $ordered_chains {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [stitch_net_of $block [$flop findITerm QN] "scan_link_$link"]
    incr link
  }

  # Hold the last flop's data for half a cycle so that the next chain, or the top, samples it safely
  set last [lindex $flops end]
  set latch [odb::dbInst_create $block $lockup "scan_lockup_$index"]
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set old [$scan_out getNet]
  $scan_out disconnect
  if {$old ne "NULL"} {
    stitch_sweep $old
  }
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$latch findITerm Q] connect $out_net
  $scan_out connect $out_net
  puts "scan_stitch: chain $index has [llength $flops] flops"
  incr index
}

# Buffer scan_en as a tree, with leaves beside the flops and trunks up to the port
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set loads [stitch_buffer_loads $block $loads $scan_enable_leaf_fanout [$stitch_db findMaster $scan_enable_leaf_master] scan_en_leaf]
puts "scan_stitch: scan_en leaf level has [llength $loads] buffers"
while {[llength $loads] > $scan_enable_trunk_fanout} {
  incr level
  set loads [stitch_buffer_loads $block $loads $scan_enable_trunk_fanout [$stitch_db findMaster $scan_enable_trunk_master] scan_en_trunk$level]
  puts "scan_stitch: scan_en trunk level $level has [llength $loads] buffers"
}
foreach load $loads {
  $load connect $enable_net
}
