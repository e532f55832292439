# Top clock branch balance

source $::env(FLOW_DIR)/clock_cells.tcl
set block [ord::get_db_block]

proc estimate {} {
  estimate_parasitics -$::balance_estimate
}

# Delay a cell's loads until their mean arrival reaches the target
# Measure one pad first, then add the count that the gap asks, and check once more.
proc pad_to {cell pins target} {
  global pad_stop_share pad_limit pad_delay pad_trim_masters
  strip_pads $cell
  estimate
  set before [mean_arrival $pins]
  if {$target - $before <= $pad_stop_share * $pad_delay} {
    return [list 0 $before]
  }
  add_pads $cell 1
  estimate
  set after [mean_arrival $pins]
  set step [expr {max(1.0, $after - $before)}]
  set count 1
  while {$count < $pad_limit && $target - $after > $pad_stop_share * $step} {
    set more [expr {max(1, int(round(($target - $after) / $step)))}]
    set more [expr {min($more, $pad_limit - $count)}]
    add_pads $cell $more
    incr count $more
    estimate
    set after [mean_arrival $pins]
  }

  # Trim the gap left by whole pads with the size of the pad nearest the cell
  set pad [lindex [pads_of $cell] 0]
  set best [list [expr {abs($target - $after)}] [[$pad getMaster] getName]]
  foreach master_name $pad_trim_masters {
    $pad swapMaster [[ord::get_db] findMaster $master_name]
    estimate
    set trial [mean_arrival $pins]
    if {abs($target - $trial) < [lindex $best 0]} {
      set best [list [expr {abs($target - $trial)}] $master_name]
    }
  }
  $pad swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  estimate
  set after [mean_arrival $pins]
  return [list $count $after]
}

# Take all pads away before the slice pins' latest natural arrival is read
set clock_cells [lmap inst [$block getInsts] {
  expr {[string match clock_* [$inst getName]] && ![string match *_pad* [$inst getName]] ? [$inst getName] : [continue]}
}]
foreach name $clock_cells {
  strip_pads [$block findInst $name]
}

# Balance the slice pins on the latest of them
estimate
set slice_pins {}
foreach index {0 1 2 3} {
  dict set slice_pins $index [column_slice_pins $index]
}
set slice_target 0.0
dict for {index pins} $slice_pins {
  set slice_target [expr {max($slice_target, [mean_arrival $pins])}]
}
dict for {index pins} $slice_pins {
  lassign [pad_to [$block findInst clock_column${index}_feed] $pins $slice_target] count after
  puts [format "clock balance: column %d slice pins %.1f ps with %d pads, target %.1f ps" $index $after $count $slice_target]
}

# Balance every branch of the top's registers on the slice pins plus a slice's port latency
set slice_pins_mean [mean_arrival [concat {*}[dict values $slice_pins]]]
set register_target [expr {$slice_pins_mean + $slice_port_latency}]
foreach name [lsearch -all -inline $clock_cells clock_branch_*] {
  set inst [$block findInst $name]
  set pins [registers_below [[$inst findITerm Y] getNet]]
  lassign [pad_to $inst $pins $register_target] count after
  puts [format "clock balance: %s %d registers at %.1f ps with %d pads, target %.1f ps" \
    [$inst getName] [llength $pins] $after $count $register_target]
}

# Legalize the pads and fix the trunk in place
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
