# Top floorplan

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

proc gcd_um {a b} {
  set a [expr {round($a * 1000)}]
  set b [expr {round($b * 1000)}]
  while {$b} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return [expr {$a / 1000.0}]
}

# Size the die from the slice abstract
set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster $slice_cell]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site_object [$lib findSite $site]
  if {$site_object ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site_object getWidth]]
set row_height [ord::dbu_to_microns [$site_object getHeight]]

# Step the columns on a grid common to the M5 tracks and the sites, rounding down so
# that no channel grows past its width. Start the rows on a grid of the M4 and M6
# tracks, which the slice's own tracks then continue.
set tech [[ord::get_db] getTech]
set m5_pitch_x [ord::dbu_to_microns [[$tech findLayer M5] getPitchX]]
set m4_pitch_y [ord::dbu_to_microns [[$tech findLayer M4] getPitchY]]
set m6_pitch_y [ord::dbu_to_microns [[$tech findLayer M6] getPitchY]]
set column_grid [expr {$m5_pitch_x * $site_width / [gcd_um $m5_pitch_x $site_width]}]
set row_grid [expr {$m4_pitch_y * $m6_pitch_y / [gcd_um $m4_pitch_y $m6_pitch_y]}]
set margin_x [expr {ceil($die_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($die_margin / $row_height) * $row_height}]
set first_x [expr {floor($end_block_width / $column_grid) * $column_grid}]
set first_y [expr {ceil($margin_y / $row_grid) * $row_grid}]
set column_step [expr {floor(($slice_width + $channel_width) / $column_grid) * $column_grid}]
set core_width [expr {ceil((2 * $first_x + 3 * $column_step + $slice_width - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {ceil((2 * $first_y - 2 * $margin_y + 2 * $slice_height + $spine_height) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "slice %.3f x %.3f um, die %.3f x %.3f um" $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $::env(MAKE_TRACKS)

# Find the slice's pin edge
set pin_y_sum 0.0
set pin_count 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    set box [$mpin getBBox]
    set pin_y_sum [expr {$pin_y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr pin_count
  }
}
set pins_on_top [expr {$pin_y_sum / $pin_count > [$slice_master getHeight] / 2.0}]
if {$pins_on_top} {
  set row_orient {R0 MX}
} else {
  set row_orient {MX R0}
}
puts "slice pins on its [expr {$pins_on_top ? {top} : {bottom}}] edge, rows [join $row_orient { and }]"

# Place the slices around the spine. The origins are already on the track grids,
# so they are placed exactly: the macro placer's own alignment goes by each pin's
# bounding box and stops on a pin of several shapes. The check below covers it.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [expr {$first_x + $column * $column_step}]
  set y [expr {$first_y + $row * ($slice_height + $spine_height)}]
  place_macro -macro_name u_slice$index -location [list $x $y] \
    -orientation [lindex $row_orient $row] -exact
}

# Check the channels and the spine
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    lappend slices $inst
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices] {
  set box [$inst getBBox]
  puts [format "%s at %.3f %.3f %s" [$inst getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [$inst getOrient]]
}
for {set index 0} {$index < 3} {incr index} {
  set left [[$block findInst u_slice$index] getBBox]
  set right [[$block findInst u_slice[expr {$index + 1}]] getBBox]
  set gap [ord::dbu_to_microns [expr {[$right xMin] - [$left xMax]}]]
  puts [format "channel %d: %.3f um" $index $gap]
  if {$gap > $channel_width + 1e-6} {
    error "channel $index is $gap um, over $channel_width um"
  }
}
set bottom [[$block findInst u_slice0] getBBox]
set top [[$block findInst u_slice4] getBBox]
set spine [ord::dbu_to_microns [expr {[$top yMin] - [$bottom yMax]}]]
puts [format "spine: %.3f um" $spine]
if {abs($spine - $spine_height) > 1e-6} {
  error "spine is $spine um, not $spine_height um"
}

# Check that the slices' M5 pins and M6 straps lie on the top's tracks
proc track_grid {block layer_name axis} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
lassign [track_grid $block M5 x] m5_origin m5_step
lassign [track_grid $block M6 y] m6_origin m6_step
foreach inst $slices {
  set box [$inst getBBox]
  set off_track 0
  foreach mterm [$slice_master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach mbox [$mpin getGeometry] {
        set layer [[$mbox getTechLayer] getName]
        if {$layer eq "M5"} {
          set x [expr {[$box xMin] + ([$mbox xMin] + [$mbox xMax]) / 2}]
          incr off_track [expr {($x - $m5_origin) % $m5_step != 0}]
        } elseif {$layer eq "M6"} {
          set y [expr {([$mbox yMin] + [$mbox yMax]) / 2}]
          if {[$inst getOrient] eq "MX"} {
            set y [expr {[$box yMax] - $y}]
          } else {
            set y [expr {[$box yMin] + $y}]
          }
          incr off_track [expr {($y - $m6_origin) % $m6_step != 0}]
        }
      }
    }
  }
  if {$off_track} {
    error "[$inst getName]: $off_track pin shapes off the M5 or M6 tracks"
  }
}
puts "slice pins and supply straps on track"

# Cut rows under the slices and add taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $slice_halo -halo_width_y $slice_halo

# Place the pins by interface
set central_left [ord::dbu_to_microns [[[$block findInst u_slice1] getBBox] xMax]]
set central_right [ord::dbu_to_microns [[[$block findInst u_slice2] getBBox] xMin]]
set central "$central_left-$central_right"
set_io_pin_constraint -pin_names [concat [get_ports desc0_*] [get_ports rpt_*]] -region left:*
set_io_pin_constraint -pin_names [get_ports desc1_*] -region right:*
set_io_pin_constraint -pin_names [get_ports {clk rst_n tck trst_n tms tdi tdo}] -region bottom:$central
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] -region top:$central
set_routing_layers -signal $signal_layers
place_pins -hor_layers $pin_layers_side -ver_layers $pin_layers_end

write_db $::env(RESULTS_DIR)/1_floorplan.odb
write_def $::env(RESULTS_DIR)/1_floorplan.def
