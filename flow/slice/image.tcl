# Slice picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out [file normalize $::env(SLICE_OUT)]

# Read the views and the placed layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $out/2_place.def

# Show the cells, macros, pins and reserved M6 tracks without the grid
set options {}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 1600 {*}$options $out/fsr_slice_placed.png
puts "image: wrote $out/fsr_slice_placed.png"
