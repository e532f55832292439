# Top functional constraints with a late tck and one late wrck pin

source [file join [file dirname [info script]] ../../constraints/fsr_top_func.sdc]

# Delay tck by 100 ps ahead of its port, which moves every tck arrival alike
set_clock_latency -source 100 [get_clocks tck]

# Give the wire into u_slice5's wrck pin 150 ps, which moves that sink alone
set slice_pin [get_pins u_slice5/wrck]
set driver [get_pins -of_objects [get_nets -of_objects $slice_pin] -filter "direction == output"]
foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
  if {[string match u_slice5/* [get_full_name $pin]]} {
    set_assigned_delay -net -from $driver -to $pin 150
  }
}
