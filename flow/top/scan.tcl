# Top scan insertion

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
set corners ss
source $::env(FLOW_DIR)/corners.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Note where every plain flop stands, since the swap makes each one again
foreach inst [$block getInsts] {
  if {[string match {DFF[HL]QN*} [[$inst getMaster] getName]]} {
    set placed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
  }
}

# Swap the clk flops for scan flops
# The asynchronous flops of the reset synchronizers and port registers have no scan twin and are kept.
source $::env(FLOW_DIR)/../common/scan_swap.tcl

# Put the scan flops back where their plain flops stood
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]] && [info exists placed($name)]} {
    lassign $placed($name) x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend flops [list $x $y $inst]
  }
}
puts "scan: [llength $flops] scan flops placed at their old sites"

# Split the flops into the eight groups of the slices, by row and then by column
# Each group is cut into equal parts, so that every chain gets the same share of top flops.
proc split_even {items index parts} {
  set items [lsort -integer -index $index $items]
  set result {}
  set count [llength $items]
  for {set part 0} {$part < $parts} {incr part} {
    set first [expr {$part * $count / $parts}]
    set last [expr {($part + 1) * $count / $parts - 1}]
    lappend result [lrange $items $first $last]
  }
  return $result
}
set slice_groups {}
foreach row [split_even $flops 1 2] {
  lappend slice_groups {*}[split_even $row 0 4]
}

# Order a chain in vertical strips, down one strip and up the next
proc strip_order {members strip} {
  set keyed {}
  foreach member $members {
    lassign $member x y inst
    set column [expr {$x / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst $x $y]
  }
  set keyed [lsort -integer -index 1 $keyed]
  return [lsort -integer -index 0 $keyed]
}

# Order a chain's flops by clock branch, and in vertical strips within each branch
# A scan hop between two gated branches of the tree carries their skew into its hold check. On the
# routed top those branches differ by up to 140 ps, and ordering by place alone left 261 such hops
# failing hold, more than repair could route buffers for in the spine. Branches follow each other
# from left to right by the mean place of their flops.
proc branch_order {members strip} {
  set branches [dict create]
  foreach member $members {
    set inst [lindex $member 2]
    set clock_net [[$inst findITerm CLK] getNet]
    set key [expr {$clock_net eq "NULL" ? "" : [$clock_net getName]}]
    dict lappend branches $key $member
  }
  set keyed {}
  dict for {key group} $branches {
    set sum 0
    foreach member $group {
      incr sum [lindex $member 0]
    }
    lappend keyed [list [expr {$sum / [llength $group]}] $group]
  }
  set order {}
  foreach item [lsort -integer -index 0 $keyed] {
    lappend order {*}[strip_order [lindex $item 1] $strip]
  }
  return $order
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Stitch each chain from its scan_in pin through its top flops and a lock-up latch to its first slice chain
set lockup_master [[ord::get_db] findMaster $scan_lockup_master]
set strip [expr {round($scan_strip_width * $dbu)}]
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slice [expr {$chain / $slice_chains_per_chain}]
  set first_slice_chain [expr {$slice_chains_per_chain * ($chain % $slice_chains_per_chain)}]
  set part [lindex [split_even [lindex $slice_groups $slice] 0 $slice_chains_per_chain] [expr {$chain % $slice_chains_per_chain}]]
  set order [branch_order $part $strip]

  # Find the net from the scan_in port and the slice pin that it reaches
  set slice_pin [[$block findInst u_slice$slice] findITerm "scan_in\[$first_slice_chain\]"]
  set source_net [$slice_pin getNet]
  if {$source_net eq "NULL"} {
    error "scan: u_slice$slice/scan_in\[$first_slice_chain\] is not connected"
  }
  set port_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set port_point [list [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

  # Run the chain from the end nearer the port
  set head [lrange [lindex $order 0] 3 4]
  set tail [lrange [lindex $order end] 3 4]
  set slice_point [pin_point $slice_pin]
  if {[distance $port_point $tail] + [distance $head $slice_point] <
      [distance $port_point $head] + [distance $tail $slice_point]} {
    set order [lreverse $order]
  }

  # Move the slice pin off the port net and hang the top flops in between
  $slice_pin disconnect
  set previous $source_net
  set link 0
  foreach entry $order {
    set flop [lindex $entry 2]
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [$flop findITerm QN]
    if {[$previous getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_top_${chain}_$link"]
      $previous connect $net
    }
    set previous [$previous getNet]
    puts $chain_file "$chain [$flop getName]"
    incr link
  }

  # Hold the last top flop's data for half a cycle, since the slice's own tree clocks its first flop later
  set last [lindex $order end 2]
  set latch [odb::dbInst_create $block $lockup_master "scan_top_lockup_$chain"]
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  set slice_net [odb::dbNet_create $block "scan_top_out_$chain"]
  [$latch findITerm Q] connect $slice_net
  $slice_pin connect $slice_net
  puts "scan: chain $chain has [llength $order] top flops, then u_slice$slice chains $first_slice_chain to [expr {$first_slice_chain + 3}]"
}
close $chain_file

# Drive each link between two slice chains from a buffer of the top
# Sign-off's extraction writes a net that joins only pins of hardened blocks with an empty
# connection list, which its timer cannot read, so no such net is left in the top.
set link_master [[ord::get_db] findMaster $scan_link_master]
set links 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver ""
  set loads {}
  set outside 0
  foreach iterm $iterms {
    if {![string match u_slice* [[$iterm getInst] getName]]} {
      set outside 1
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$outside} {
    continue
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "scan: [$net getName] joins slice pins only, with no driver or no load"
  }
  lassign [pin_point $driver] x y
  foreach load $loads {
    lassign [pin_point $load] load_x load_y
    set x [expr {($x + $load_x) / 2}]
    set y [expr {($y + $load_y) / 2}]
  }
  set buffer [odb::dbInst_create $block $link_master "scan_link_buffer_$links"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set link_net [odb::dbNet_create $block "scan_link_$links"]
  foreach load $loads {
    $load disconnect
    $load connect $link_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $link_net
  incr links
}
puts "scan: $links links between slice pins buffered"

# Drive a group of loads from a new buffer each, grouped by place, and return the buffers' inputs
proc buffer_loads {loads fanout master prefix strip} {
  global block
  set keyed {}
  foreach iterm $loads {
    lassign [pin_point $iterm] x y
    set column [expr {$x / $strip}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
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

# Buffer scan_en as a tree, leaves beside the flops, slices and clock gates, trunks up to the port
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
puts "scan: scan_en has [llength $loads] loads"
set loads [buffer_loads $loads $scan_enable_leaf_fanout [[ord::get_db] findMaster $scan_enable_leaf_master] \
  scan_en_leaf $strip]
puts "scan: scan_en leaf level has [llength $loads] buffers"
set level 0
while {[llength $loads] > $scan_enable_trunk_fanout} {
  incr level
  set loads [buffer_loads $loads $scan_enable_trunk_fanout [[ord::get_db] findMaster $scan_enable_trunk_master] \
    scan_en_trunk$level [expr {$strip * 10}]]
  puts "scan: scan_en trunk level $level has [llength $loads] buffers"
}
foreach load $loads {
  $load connect $enable_net
}

# Power the new cells and legalize
global_connect
apply_dont_use
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/3_scan.odb
write_def $::env(RESULTS_DIR)/3_scan.def
puts "scan: wrote $::env(RESULTS_DIR)/3_scan.odb"

# Report the placed timing with the scan flops
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
