# Slice trial global route

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/read_libraries.tcl
set out $::env(SLICE_OUT)

read_db $out/2_place.odb
source $platform/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Route globally with the platform's layer adjustment to see where the placement crowds
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
file mkdir $out/reports
global_route -congestion_report_file $out/reports/route_trial_congestion.rpt -allow_congestion -verbose
puts "route_trial: congestion report in $out/reports/route_trial_congestion.rpt"
