# Top clock branch trim on the routed layout

source $::env(FLOW_DIR)/clock_cells.tcl
set block [ord::get_db_block]

# Bring the extracted wires into timing through a SPEF file, which the router's extraction needs
proc extract_for_timing {} {
  extract_parasitics -ext_model_file $::rc_rules
  write_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
  read_spef $::env(RESULTS_DIR)/5_2_clock_trim.spef
}
extract_for_timing
source $::env(FLOW_DIR)/tree_constraints.tcl

# Count the pads in one pass on the extracted wires, since each moves its branch by about one pad delay
global_route -start_incremental

# Match the slice pins of the four columns to the latest of them
set slice_means {}
foreach index {0 1 2 3} {
  dict set slice_means $index [mean_arrival [column_slice_pins $index]]
}
set slice_target [tcl::mathfunc::max {*}[dict values $slice_means]]
set column_shift {}
dict for {index mean} $slice_means {
  set count [expr {int(round(($slice_target - $mean) / $pad_routed_delay))}]
  add_pads [$block findInst clock_column${index}_feed] $count
  dict set column_shift $index [expr {$count * $pad_routed_delay}]
  puts [format "clock trim: column %d slice pins at %.1f ps, %d pads added, target %.1f ps" $index $mean $count $slice_target]
}

# Bring every branch to the slice pins' mean plus a slice's port latency
set slice_mean 0.0
dict for {index mean} $slice_means {
  set slice_mean [expr {$slice_mean + ($mean + [dict get $column_shift $index]) / 4.0}]
}
set register_target [expr {$slice_mean + $slice_port_latency}]
foreach name [lsort [lmap inst [$block getInsts] {
  expr {[string match clock_branch_* [$inst getName]] && ![string match *_pad* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set inst [$block findInst $name]
  set mean [mean_arrival [registers_below [[$inst findITerm Y] getNet]]]
  if {[regexp {column(\d)} $name -> index]} {
    set mean [expr {$mean + [dict get $column_shift $index]}]
  }
  set count [expr {int(round(($register_target - $mean) / $pad_routed_delay))}]
  if {$count > 0} {
    add_pads $inst $count
  } elseif {$count < 0} {
    remove_pads $inst [expr {-$count}]
  }
  puts [format "clock trim: %s at %.1f ps, %d pads, target %.1f ps" $name $mean $count $register_target]
}

# Legalize the pads and route their nets
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations -or_seed $route_seed -verbose 0
extract_for_timing
source $::env(FLOW_DIR)/tree_constraints.tcl
foreach name [lsort [lmap inst [$block getInsts] {
  expr {[string match clock_branch_* [$inst getName]] && ![string match *_pad* [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set inst [$block findInst $name]
  puts [format "clock trim: %s routed again at %.1f ps with %d pads" $name \
    [mean_arrival [registers_below [[$inst findITerm Y] getNet]]] [llength [pads_of $inst]]]
}
