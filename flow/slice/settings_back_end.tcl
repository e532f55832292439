# Slice settings after placement

# Corners
# The flow repairs setup and hold at SS, TT and FF in one session, because sign-off holds hold at
# all three and TT came within 2 ps of failing.
set repair_corners {ss tt ff}
set corner_files {ss SS tt TT ff FF}
set lib_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set rc_rules $platform/rcx_patterns.rules

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 30
set cts_max_slew 40
set cts_cluster_size 24
set cts_cluster_diameter 40
set macro_clock_pins {clk rclk wclk}
set macro_clock_buffer BUFx8_ASAP7_75t_L
set macro_clock_delay 30.0

# Repair
# Hold is repaired 8 ps beyond the constraints' own 8 ps of hold uncertainty. At 12 ps most hold
# cells came out of repair with 25 ps to 40 ps of hold at FF. Setup is repaired 20 ps beyond the
# constraints, because the slice's own sign-off goal is +40 ps at SS and the flow's final timing
# scattered by up to 20 ps between layouts of the same netlist.
set setup_margin 20
set hold_margin 8
set eco_hold_margin 6
set eco_setup_margin 45
set max_utilization 70

# Routing
set route_adjustment {M2 0.45 M3 0.35 M4 0.25 M5 0.25 M6 0.25}
set route_iterations 64
set route_wns_floor -50
set route_seed 0

# Filler
# Each filler takes the threshold voltage implant of its neighbours, so every flavour is offered.
set filler_masters {}
foreach flavour $cell_flavours {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${filler}_ASAP7_75t_$flavour
  }
}

# Hand-off views
# The abstract closes M1 to M5, leaves a band of M5 along the pin edge open but for the slice's own
# wires, and gives M6 by its wires alone.
set abstract_obstruct_layers {M1 M2 M3 M4 M5}
set abstract_exact_layers {M5 M6}
set abstract_pin_band 1.0
set abstract_clock_ports {clk wrck}
set view_sdc_drop {set_driving_cell}

# Tool hooks
# A stage sources $::env(PNR_HOOKS)/NAME.tcl in place of its plain OpenROAD command where that file
# exists, for the few steps that need an option of the tool in use.
set pnr_hooks [expr {[info exists ::env(PNR_HOOKS)] ? $::env(PNR_HOOKS) : ""}]

# Source a tool hook at global level, and tell whether there was one
proc run_hook {name} {
  set file [file join $::pnr_hooks $name.tcl]
  if {$::pnr_hooks eq "" || ![file exists $file]} {
    return 0
  }
  puts "hook: $file"
  uplevel #0 [list source $file]
  return 1
}
