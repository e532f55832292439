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

# Find the leaf buffers of those registers and where they stand
set leaves {}
set leaf_nets [lsort -unique [lmap iterm $ungated_pins {$iterm getNet}]]
foreach net [lsearch -all -inline -not -exact $leaf_nets NULL] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend leaves [list [$iterm getInst] {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
}
puts "cts: [llength $leaves] leaf buffers clock ungated registers"

# Give each SRAM a leaf buffer of its own beside the nearest register leaf
# The new buffer copies that leaf's cell and shares its input, so the macro is clocked with the
# registers around it. Hung on the leaf itself, a macro's pin and wire raised the leaf's slew past
# the 60 ps limit at TT.
set pins_of [dict create]
foreach iterm $macro_pins {
  dict lappend pins_of [$iterm getInst] $iterm
}
set macro_buffers 0
dict for {inst pins} $pins_of {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf driver x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$macro_buffers]
  set net [odb::dbNet_create $block clknet_macro_$macro_buffers]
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
  puts [format "cts: %s on %s, a copy of %s fed by %s" [$inst getName] [$buffer getName] [$best getName] [$parent getName]]
  incr macro_buffers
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
