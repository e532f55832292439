# Top settings after placement

# Corners
# Setup and hold are repaired at SS and FF in one session, each with the slice view of its corner.
set repair_corners {ss ff}
set corner_files {ss SS tt TT ff FF}
set cell_flavours {L R}
set lib_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set platform $::env(PLATFORM_DIR)
set rc_rules $platform/rcx_patterns.rules
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
# Repair may size the scan flops but uses no SLVT or RVT, no flop without a scan twin and no clock gate.
set back_end_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL *_ASAP7_75t_R}

# Bar the cells that repair may not use
proc apply_dont_use {} {
  set_dont_use $::back_end_dont_use
}

# The hold delay cells are the exception to the kit's bar on its fractional drives (*xp*) and to
# LVT, in hold repair alone: the routed top needs about one cell a scan hop, and a delay cell there
# takes the place of three or four buffers. Left free for repair_design, they served it as slow
# buffers for slew, and setup at the first global route fell from -295 ps to -517 ps.
set hold_delay_cells {HB*_ASAP7_75t_L HB*_ASAP7_75t_R}
proc with_hold_cells {script} {
  unset_dont_use [get_lib_cells $::hold_delay_cells]
  uplevel 1 $script
  set_dont_use [get_lib_cells $::hold_delay_cells]
}

# Scan
set scan_chains 32
set slice_chains_per_chain 4
set scan_excluded_clocks {tck}
set scan_enable_port scan_en
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_link_master BUFx2_ASAP7_75t_L
set scan_strip_width 10.0
set scan_order_by_arrival 1
set scan_enable_leaf_master BUFx4f_ASAP7_75t_L
set scan_enable_trunk_master BUFx12f_ASAP7_75t_L
set scan_enable_leaf_fanout 40
set scan_enable_trunk_fanout 12

# Clock tree
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_wire_layer M5
set cts_max_skew 30
set cts_max_slew 45
set cts_cluster_size 24
set cts_cluster_diameter 40
set clock_layers M4-M7

# Repair
# The slices count as fixed cells, so the core is about 89% full before the first repair cell.
set setup_margin 10
# Hold is repaired 8 ps beyond the constraints' own 8 ps of hold uncertainty. At 12 ps the scan hops
# and the spine's register-to-register paths came out of repair with about 30 ps of hold at FF.
set hold_margin 8
set max_utilization 95
# The shift paths between scan flops under different leaf buffers need about one hold cell each,
# over the repair's default cap of 20% of the cells
set hold_buffer_percent 60
# Share of each slew and load limit that repair keeps in hand. The routed top read up to 10% more
# slew than the global routes at the slices' test_mode pins, which sign-off failed (run top_route_4).
set slew_margin 10
set cap_margin 10

# Margins of the repair on the routed layout. The setup margin also covers the port budgets: sign-off
# counts them from the clock pin nearest the mean arrival of its own final tree, and on the first
# routed layout that read 12 ps worse at the desc1 inputs than the flow (run top_route_4).
set eco_setup_margin 15
set eco_hold_margin 5

# Data inputs whose hold is repaired only in the routed ECO
set deferred_hold_inputs {desc0_* desc1_* rpt_tready}

# Routing
# Over the slices only M7 and the reserved M6 tracks are open, so the spine and channels carry the rest.
set route_adjustment {M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.15}
set route_iterations 64
set route_seed 0

# Filler
set filler_masters {}
foreach flavour $cell_flavours {
  foreach filler {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${filler}_ASAP7_75t_$flavour
  }
}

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
