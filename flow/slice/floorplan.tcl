# Slice floorplan

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/../common/read_libraries.tcl
set out $::env(SLICE_OUT)

# Read the synthesized netlist
read_verilog $::env(SLICE_NETLIST)
link_design $design
set mode func
read_sdc $::env(SLICE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell and macro areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: netlist cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Take the core of the frozen outline
# The outline was sized at the starting utilization with a 3:2 shape from the netlist of the RTL
# freeze. The top's floorplan, grid and bumps rest on it, so a smaller netlist keeps it.
set core_width $frozen_core_width
set core_height $frozen_core_height

# Snap the core to whole sites and to an even number of rows
set core_width [expr {round($core_width / $macro_grid_x) * $macro_grid_x}]
set rows [expr {2 * int(round($core_height / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]

# Round the die height to 0.032 + 0.192 k um
# This puts a slice M6 track 16 nm inside each long edge and makes the track count 1 modulo 3,
# so the free tracks stay on the same tracks when the top mirrors the slice.
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height_needed [expr {$core_margin_bottom + $core_height + $core_margin_top_min}]
set die_height [expr {$die_height_base + ceil(($die_height_needed - $die_height_base) / $die_height_step) * $die_height_step}]
set core_x0 $core_margin_x
set core_y0 $core_margin_bottom
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" $die_width $die_height $core_width $core_height $rows]
puts [format "floorplan: utilization of the netlist %.1f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
source $platform/openRoad/make_tracks.tcl

# Swap the core flops for scan flops
source $flow_dir/../common/scan_swap.tcl

# Place the macros, then cut the rows around them and add taps
source $flow_dir/macros.tcl
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source $flow_dir/taps.tcl

# Build the power grid, then keep the reserved M6 tracks free of everything else
source $flow_dir/pdn.tcl
source $flow_dir/reserve_m6.tcl

# Give the pins a first place on the spine edge
source $flow_dir/pins.tcl

write_db $out/1_floorplan.odb
write_def $out/1_floorplan.def
puts "floorplan: wrote $out/1_floorplan.odb"
