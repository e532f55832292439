# Top functional constraints with every register but the port registers late

source [file join [file dirname [info script]] ../../constraints/fsr_top_func.sdc]

# Find the branch buffers of the trunk that feed no port register
set branches [get_cells -regexp {clock_branch_(left_end|right_end|centre|column[0-9])}]
if {[llength $branches] == 0} {
  error "clock_late_other_registers: no branch buffer of the trunk found"
}

# Give the wire behind each of them 100 ps
# This lifts the mean arrival of the sinks by about 90 ps, so the port registers read early against it.
set loads 0
foreach branch $branches {
  set driver [get_pins -of_objects $branch -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
    set_assigned_delay -net -from $driver -to $load 100
    incr loads
  }
}
puts "clock_late_other_registers: 100 ps behind [llength $branches] branch buffers, on $loads clock wires"
