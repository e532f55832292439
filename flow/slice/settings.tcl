# Slice flow settings

set design fsr_slice
set platform $::env(FLOW_HOME)/platforms/asap7

# Libraries
set cell_flavours {L R SL}
set macro_masters {fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64}
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
# Repair uses no SLVT, which is capped at a quarter of the cells, and no flop without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_SL}

# Floorplan
# Core of the frozen outline, 3:2 at 50% of the netlist of the RTL freeze
set frozen_core_width 209.52
set frozen_core_height 139.86
set core_margin_x 1.296
set core_margin_bottom 2.16
set core_margin_top_min 2.16
set row_height 0.27
set macro_grid_x 0.432
set macro_grid_y 2.16
set die_height_step 0.192
set die_height_base 0.032

# Macros
set legal_orientations {R0 MY MX R180}
set macro_halo 1.08
set table_channel 16.416
set heap_channel 16.416
set heap_level_gap 3.24
set table_master fakeram_256x128
# Bank b holds way b/2 and set[0] = b%2. The two banks of one way share the set[0] multiplexer, so they pair.
set table_pairs {{0 1} {2 3}}
set heap_masters {fakeram7_128x64 fakeregfile_64x64 fakeram_32x46}

# Pins
set pin_layer M5
set pin_edge top
set pin_corner_avoidance 2.0

# M6 reservation
set reserved_layer M6
set reserved_every 3
set reserved_phase 0

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.12
set m5_strap_pitch 0.96
set m6_strap_width 0.032
set m6_strap_pitch 0.96
set m6_via_offsets {-0.03 0.03}
set macro_grid_halo 1.08
# No M4 to M5 supply via within this distance of a macro's signal pins
set macro_pin_via_keepout 0.15

# Taps
set tap_distance 25
set tap_reach 30

# Routing
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# Scan
set scan_chains 16
set scan_chain_max_length 850
set scan_chain_max_spread 1
set scan_excluded_clocks {wrck}
set scan_sync_first_stage {*stage1*}
set scan_lockup_master DLLx1_ASAP7_75t_L
set scan_lockup_pattern DLLx*
set scan_enable_port scan_en
set scan_enable_leaf_master BUFx4f_ASAP7_75t_L
set scan_enable_trunk_master BUFx12f_ASAP7_75t_L
set scan_enable_leaf_fanout 40
set scan_enable_trunk_fanout 12

# Placement
set place_density 0.62
set utilization_min 0.45
set utilization_max 0.65
