# Synthesis setup shared by both levels

set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Standard cells at SS, LVT
# The first library sets the units (ps, fF).
set libraries {}
foreach group {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz
               AO_LVT_SS_nldm_211120.lib.gz OA_LVT_SS_nldm_211120.lib.gz} {
  lappend libraries $kit/asap7sc7p5t_$group
}

# RVT sequential cells, read for the clock gate alone
# fsr_clock_gate instantiates ICGx1_ASAP7_75t_R, and every other RVT cell is barred below.
lappend libraries $kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Macros of the level, typical view only
foreach macro $macros {
  lappend libraries $kit/$macro.lib
}

foreach library $libraries {
  read_liberty $library
}

# Record the libraries for the equivalence job
file mkdir $out
set listing [open $out/libraries.txt w]
puts $listing [join $libraries \n]
close $listing

# Barred cells
# The kit's own list, then flops that have no scan twin, since scan replaces DFFHQN by SDFH after the floorplan.
# DFFASRHQNx1 stays allowed because the TAP, wrapper and reset synchronizer reset asynchronously and are
# kept off the scan chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_R}

# Free the clock gate that fsr_clock_gate instantiates. Clock gating stays off, so none is added.
unset_dont_use ICGx1_ASAP7_75t_R

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_thread_count $::env(SYNTH_THREADS)

# Write cells, flops, buffers, area and Vt shares of the mapped netlist
proc write_cell_report {file} {
  set counts [dict create cells 0 macros 0 flops 0 async_flops 0 latches 0 clock_gates 0 buffers 0 inverters 0 L 0 R 0 SL 0]
  set area 0.0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    dict incr counts cells
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
      set area [expr {$area + $cell_area}]
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
    }
    if {![regexp {_ASAP7_} $master]} {
      dict incr counts macros
    } elseif {[regexp {^DFFASR} $master]} {
      dict incr counts flops
      dict incr counts async_flops
    } elseif {[regexp {^(DFF|SDF)} $master]} {
      dict incr counts flops
    } elseif {[regexp {^(DHL|DLL)} $master]} {
      dict incr counts latches
    } elseif {[regexp {^ICG} $master]} {
      dict incr counts clock_gates
    } elseif {[get_property $cell is_buffer]} {
      dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
      dict incr counts inverters
    }
  }
  set standard [expr {[dict get $counts cells] - [dict get $counts macros]}]
  set report [open $file w]
  puts $report [format "%-12s %8s" item count]
  foreach key {cells macros flops async_flops latches clock_gates buffers inverters} {
    puts $report [format "%-12s %8d" $key [dict get $counts $key]]
  }
  puts $report [format "%-12s %8.1f" area_um2 $area]
  foreach {key name} {L LVT R RVT SL SLVT} {
    set share [expr {$standard ? 100.0 * [dict get $counts $key] / $standard : 0.0}]
    puts $report [format "%-12s %8d %5.1f%%" $name [dict get $counts $key] $share]
  }
  close $report
}
