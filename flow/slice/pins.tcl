# Slice pins

# Keep every signal pin on the top edge, which faces the spine, on M5
set pin_options [list -hor_layers M4 -ver_layers $pin_layer -corner_avoidance $pin_corner_avoidance]
foreach edge {left right bottom top} {
  if {$edge ne $pin_edge} {
    lappend pin_options -exclude $edge:*
  }
}
place_pins {*}$pin_options
