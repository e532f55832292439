# Slice placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/read_libraries.tcl
set out $::env(SLICE_OUT)

# Read the floorplan
read_db $out/1_floorplan.odb
set mode func
set sdc_messages [with_output_to_variable sdc_output { read_sdc $::env(SLICE_SDC) }]
set sdc_messages $sdc_output
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]

# Place the cells once without pins, to stitch the chains by location
global_placement -skip_io -density $place_density
write_db $out/2_1_place_skip_io.odb
write_def $out/2_1_place_skip_io.def

# Stitch the scan chains and power the cells that the stitch added
source $flow_dir/../common/scan_stitch.tcl
global_connect

# Let the pins follow the cells on the spine edge, then place again with them
source $flow_dir/pins.tcl
global_placement -timing_driven -density $place_density
write_db $out/2_2_global_place.odb
write_def $out/2_2_global_place.def

# Repair slew, capacitance and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/2_place.odb
write_def $out/2_place.def
puts "place: wrote $out/2_place.odb"

# Report the placed timing
source $flow_dir/timing.tcl

# Stop on unconstrained endpoints, unmatched SDC objects, illegal macros and open supplies
source $flow_dir/../common/flow_checks.tcl
