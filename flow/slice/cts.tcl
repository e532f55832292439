# Slice clock tree

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set corners $repair_corners
source $flow_dir/corners.tcl
set out $::env(SLICE_OUT)
set sdc $::env(SLICE_SDC)

# Read the placement and its constraints
read_db $out/2_place.odb
set mode func
read_sdc $sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $cts_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]

# Put a buffer between every switching port and the logic
buffer_ports -inputs -outputs
detailed_placement

# Note the clock pins of the registers that hang on clk without a clock gate
set ungated_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    lappend ungated_pins $iterm
  }
}
puts "cts: [llength $ungated_pins] registers on clk without a clock gate"

# Take the SRAM clock pins off clk
# The tree builder would put the ten macros on a tree of their own, clocked well before the registers.
# They are hung on the register tree once it stands.
set macro_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] in $macro_clock_pins} {
    lappend macro_pins $iterm
  }
}
foreach iterm $macro_pins {
  $iterm disconnect
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off clk"

# Build the trees of clk and wrck
if {![run_hook pnr_cts]} {
  clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
}

# Time the tree as built
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the mean clock arrival of the registers
set arrival_sum 0.0
set arrival_count 0
foreach iterm [$block getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF|DLL|DHL)} [[$inst getMaster] getName]]} {
    set arrival [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > 0} {
      set arrival_sum [expr {$arrival_sum + $arrival}]
      incr arrival_count
    }
  }
}
set register_mean [expr {$arrival_sum / $arrival_count}]
puts [format "cts: %d register clock pins, mean arrival %.1f ps" $arrival_count $register_mean]

# Collect the ungated nets of the clk tree with their arrival and place
# Only buffers and inverters are followed, so no net behind a clock gate is taken.
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        lappend tree_nets [list [$output getNet] $arrival {*}[lrange [$output getAvgXY] 1 2]]
        lappend pending [$output getNet]
      }
    }
  }
}
puts "cts: [llength $tree_nets] ungated nets in the clk tree"

# Hang each SRAM on the tree net that brings it nearest the registers' mean
# A buffer of its own drives the macro's pin, so no register leaf takes the macro's load. The net is
# chosen by its arrival plus the buffer's delay, then by distance, because the leaves nearest a macro
# can drive few registers and sit above the register leaves, which spread the macros over 153 ps.
set pins_of [dict create]
foreach iterm $macro_pins {
  dict lappend pins_of [$iterm getInst] $iterm
}
set macro_buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers {}
proc pick_macro_parent {pin_x pin_y delay} {
  set best ""
  set best_cost 0.0
  foreach entry $::tree_nets {
    lassign $entry net arrival x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set cost [expr {abs($arrival + $delay - $::register_mean) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}
set index 0
dict for {inst pins} $pins_of {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set parent [pick_macro_parent $pin_x $pin_y $macro_clock_delay]
  set buffer [odb::dbInst_create $block $macro_buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  foreach iterm $pins {
    $iterm connect $net
  }
  lappend macro_buffers [list $buffer [lindex $pins 0] $pin_x $pin_y]
  incr index
}
detailed_placement

# Move each buffer to a better net once its own delay is known
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer macro_pin pin_x pin_y
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set macro_name [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
  set before [get_property [get_pins $macro_name] arrival_max_rise]
  set parent_arrival [get_property [get_pins [$buffer getName]/[[$input getMTerm] getName]] arrival_max_rise]
  set delay [expr {$before - $parent_arrival}]
  set parent [pick_macro_parent $pin_x $pin_y $delay]
  if {$parent ne [$input getNet]} {
    $input disconnect
    $input connect $parent
  }
  puts [format "cts: %s on %s, first at %.1f ps, buffer and wire %.1f ps, fed by %s" $macro_name \
    [$buffer getName] $before $delay [$parent getName]]
}
estimate_parasitics -placement
foreach entry $macro_buffers {
  lassign $entry buffer macro_pin
  set macro_name [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
  puts [format "cts: %s clock at %.1f ps, register mean %.1f ps" $macro_name \
    [get_property [get_pins $macro_name] arrival_max_rise] $register_mean]
}

# Stitch the chains again leaf by leaf
# The stitch after the first placement follows location alone, so most neighbours in a chain sat
# under different leaves, and the tree's skew between them drew about 4,000 hold cells at SI pins.
source $flow_dir/../common/scan_restitch.tcl
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Time the scan paths as well
# scan_en is held at 0 in this mode. Left free, the shift paths from QN to SI get hold repair here.
unset_case_analysis [get_ports scan_en]

# Report the tree before repair
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair slew and load, then setup and hold at every repair corner
repair_clock_nets
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/3_cts.odb
write_def $out/3_cts.def
puts "cts: wrote $out/3_cts.odb"

# Report the timing after the tree
set stage cts
source $flow_dir/stage_report.tcl
