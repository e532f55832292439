# Top functional constraints with a late clk pin at one slice

source [file join [file dirname [info script]] ../../constraints/fsr_top_func.sdc]

# Give the wire from the top's tree into u_slice3's clk pin 200 ps
# Where the slice is linked as a netlist, the wire ends at the first cell of the slice's own tree.
set slice_pin [get_pins u_slice3/clk]
set driver [get_pins -of_objects [get_nets -of_objects $slice_pin] -filter "direction == output"]
set loads {}
foreach pin [get_fanout -from $driver -pin_levels 1 -flat] {
  if {[string match u_slice3/* [get_full_name $pin]]} {
    lappend loads $pin
  }
}
foreach load $loads {
  set_assigned_delay -net -from $driver -to $load 200
}
puts "clock_late_slice_pin: 200 ps from [get_full_name $driver] to [llength $loads] pins of u_slice3"
