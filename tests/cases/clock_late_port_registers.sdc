# Top functional constraints with late port registers at the left end

source [file join [file dirname [info script]] ../../constraints/fsr_top_func.sdc]

# Find the registers of the left end's data ports
set left_inputs [get_ports {desc0_valid desc0_data* rpt_tready}]
set left_outputs [get_ports {desc0_ready rpt_tvalid rpt_tdata* rpt_tlast}]
set register_pins [concat \
  [get_fanout -from $left_inputs -endpoints_only -flat] \
  [get_fanin -to $left_outputs -startpoints_only -flat]]
set clock_pins [dict create]
foreach pin $register_pins {
  foreach candidate [get_pins -quiet -of_objects [get_property $pin instance] -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      dict set clock_pins [get_full_name $candidate] $candidate
    }
  }
}

# Give the wire to each of their clock pins 100 ps
# A clock latency on a register pin is dropped once the clock is propagated, so the wire's delay is set
# instead. It takes the place of the routed delay of a few ps.
foreach clock_pin [dict values $clock_pins] {
  set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set_assigned_delay -net -from $driver -to $clock_pin 100
}
puts "clock_late_port_registers: 100 ps on the clock wires of [dict size $clock_pins] left port registers"
