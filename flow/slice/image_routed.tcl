# Small picture of the routed slice for the README
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach f {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${f}_1x_220121a.lef }
foreach m {fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64} { read_lef $platform/lef/$m.lef }
read_def build/slice_flow/5_final.def
set options {}
foreach control {Nets/Power Nets/Ground} { lappend options -display_option [list $control false] }
save_image -width 800 {*}$options doc/images/fsr_slice_routed.png
