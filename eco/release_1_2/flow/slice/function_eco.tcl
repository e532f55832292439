# Slice metal-only ECO

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set corners $repair_corners
source $flow_dir/corners.tcl
set base $::env(SLICE_OUT)
set out $::env(SLICE_ECO)
set reports $out/reports
file mkdir $reports

# Read the routed release and the constraints that follow the tree
read_db $base/5_final.odb
set mode func
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# Move each pin of the patch to its new net
# A pin that no longer sits on the net the patch names means the patch was made for another layout.
set patch_file [open $::env(ECO_PATCH)]
set touched {}
set moved 0
foreach line [split [read $patch_file] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line instance_name pin_name old_name new_name
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "eco: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL" || [$old_net getName] ne $old_name} {
    error "eco: $instance_name/$pin_name is not on $old_name"
  }
  set new_net [$block findNet $new_name]
  if {$new_net eq "NULL"} {
    error "eco: no net $new_name"
  }
  $iterm disconnect
  $iterm connect $new_net
  dict set touched $old_name $old_net
  dict set touched $new_name $new_net
  incr moved
}
close $patch_file
puts "eco: $moved pins moved, [dict size $touched] nets touched"

# Take up the wires of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental

# Route the touched nets on M2 to M6, the M6 reservation and the pins as in the release
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Check that no cell came or went, and the wires
if {[llength [$block getInsts]] != $start_cells} {
  error "eco: [llength [$block getInsts]] cells against $start_cells at the start"
}
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_final_drc.rpt
set drc_report [open $reports/eco_final_drc.rpt]
set route_violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "eco: $route_violations router violations"
if {$route_violations > 0} {
  error "eco: the incremental route left $route_violations violations"
}

# Write the layout before extraction, which drops the router's patches
write_db $out/6_final.odb
write_def $out/6_final.def
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $out/6_final.v
puts "eco: wrote $out/6_final.odb, .def and .v"

# Extract the wires and time the layout at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
set stage eco_final
source $flow_dir/stage_report.tcl
