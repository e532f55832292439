# Top flow settings

# Floorplan
set spine_height 12.0
set channel_width 12.0
set end_block_width 30.0
set die_margin 0.192
set slice_cell fsr_slice
set slice_halo 1.0
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layers_side {M4 M6}
set pin_layers_end {M3}
set signal_layers M2-M7

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_pitch 2.7
# Cut rows of the via stacks from the M5 straps to the M8 straps. Four rows at the 0.08 um cut
# pitch make M6 and M7 pads about 0.3 um tall; pads as tall as the M8 strap break the 0.64 um
# that M6 may be tall (M6.W.2), and their V7 cuts the M7 enclosure at the pad ends (V7.M7.EN.1).
# The top's own cells draw some 25 mW, so the smaller stacks carry their current with ease,
# and they leave the spine's M6 tracks open for the top's wires.
set m5_m8_stack_rows 4
set m7_width 0.288
set m7_pitch 4.8
set m7_pair_spacing 0.32
set m8_width 1.96
set m8_pitch 6.0
set m9_width 2.0
set m9_pitch 10.0
set landing_pitch_max 10.0

# Bumps
set bump_pitch 50.0
set bump_pad 16.0
# Feed points along each strap under a pad, inside the pad
set bump_feed_step 3.5

# Placement
# Cells are not swollen for routing room. The spine's horizontal demand swelled them until
# they spilled over the slices, and legalization then moved some of them by up to 100 um.
set place_density 0.7
set place_max_inflation 1.0
# Synthesis maps to LVT, and repair keeps to it: LVT is free at every level, and the top's
# wires over the slices leave it no time to spare on slower cells.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set spine_pipes {
  u_feed0 left centre
  u_feed1 right centre
  u_notice_rightward left right
  u_notice_leftward right left
  u_message_pipe centre left
  u_return_pipe left centre
  u_hold_left centre left
  u_hold_right centre right
}

# Data ports at the ends, whose registers are packed next to their pins in the end blocks
set end_block_ports {desc0_* desc1_* rpt_*}

# Reset synchronizers of the end blocks, fixed halfway between their end and the centre. The
# rst_n pin is at the central channel, and from there rst_n must reach every synchronizer
# within 1000 ps. The synchronizer then clears the port registers of its end over a clk-timed path.
set reset_synchronizers {
  u_reset_left left centre
  u_reset_right right centre
}

# IR estimate, with each slice at an estimated peak power until its own power run
# gives the figure
set ir_supply 0.70
set ir_scale 1.25
set ir_slice_power_mw 40.0
set ir_activity 0.2
set ir_m8_m9_resistance 0.01
