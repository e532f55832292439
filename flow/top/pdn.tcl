# Top power grid

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/libraries.tcl
read_db $::env(RESULTS_DIR)/1_floorplan.odb

# Read the feed points under the bumps, made for this die
source $::env(FLOW_DIR)/feed_points.tcl
set feed [read_feed_points $::env(BUMPS_FILE)]
set points(VDD) [dict get $feed VDD]
set points(VSS) [dict get $feed VSS]
set die [[ord::get_db_block] getDieArea]
set die_size [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
if {[dict get $feed die] ne $die_size} {
  error "$::env(BUMPS_FILE) was made for a die of [dict get $feed die] um, this one is $die_size um: run make bumps"
}

# Put the M9 straps under the feed points, starting with the net whose strap comes first
set vdd_offset [expr {fmod([lindex $points(VDD) 0 0], $m9_pitch)}]
set vss_offset [expr {fmod([lindex $points(VSS) 0 0], $m9_pitch)}]
if {$vdd_offset < $vss_offset} {
  set m9_first POWER
  set m9_offset $vdd_offset
  set m9_spacing [expr {$vss_offset - $vdd_offset - $m9_width}]
} else {
  set m9_first GROUND
  set m9_offset $vss_offset
  set m9_spacing [expr {$vdd_offset - $vss_offset - $m9_width}]
}

# Run M8 in the same pattern about the bump rows. Strap offsets count to the strap centre.
set vdd_y [lindex $points(VDD) 0 1]
set m8_offset [expr {fmod($vdd_y - $m8_pitch / 4.0 + $m8_pitch, $m8_pitch)}]
set m8_spacing [expr {$m8_pitch / 2.0 - $m8_width}]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 straps in the top's own rows, M8 and M9 mesh over the die
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -pitch $m5_pitch -offset [expr {$m5_pitch / 4.0}]
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset -spacing $m8_spacing
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset -spacing $m9_spacing \
  -starts_with $m9_first
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows $m5_m8_stack_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Land M7 strap pairs on every slice M6 strap, centred on the straps' length so that
# no strap end runs more than half a pitch past its last landing
set strap_left ""
set strap_right ""
foreach mterm [[[ord::get_db] findMaster $slice_cell] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach mbox [$mpin getGeometry] {
      if {[[$mbox getTechLayer] getName] ne "M6"} {
        continue
      }
      set x1 [ord::dbu_to_microns [$mbox xMin]]
      set x2 [ord::dbu_to_microns [$mbox xMax]]
      if {$strap_left eq "" || $x1 < $strap_left} {
        set strap_left $x1
      }
      if {$strap_right eq "" || $x2 > $strap_right} {
        set strap_right $x2
      }
    }
  }
}
set strap_length [expr {$strap_right - $strap_left}]
set pair_width [expr {2 * $m7_width + $m7_pair_spacing}]
set pair_count [expr {int(floor(($strap_length - $pair_width) / $m7_pitch)) + 1}]

# Keep the count odd, so that a pair lands on the slice's centre line, the point of each strap
# farthest from its ends
if {$pair_count % 2 == 0} {
  incr pair_count -1
}
set m7_offset [expr {($strap_left + $strap_right - ($pair_count - 1) * $m7_pitch - $m7_width - $m7_pair_spacing) / 2.0}]
puts [format "slice M6 straps from %.3f to %.3f um, %d M7 pairs" $strap_left $strap_right $pair_count]
define_pdn_grid -name slice_landing -macro -cells $slice_cell -grid_over_pg_pins \
  -voltage_domains CORE -starts_with POWER -halo 0
add_pdn_stripe -grid slice_landing -layer M7 -width $m7_width -pitch $m7_pitch \
  -offset [format %.3f $m7_offset] -spacing $m7_pair_spacing
add_pdn_connect -grid slice_landing -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid slice_landing -layers {M7 M8} -cut_pitch 0.08

pdngen -failed_via_report $::env(REPORTS_DIR)/pdn_failed_vias.rpt

set block [ord::get_db_block]

# Check that every feed point lies on M9 of its net
foreach net {VDD VSS} {
  set boxes {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  set missed 0
  foreach point $points($net) {
    set x [ord::microns_to_dbu [lindex $point 0]]
    set y [ord::microns_to_dbu [lindex $point 1]]
    set found 0
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set margin [expr {($x2 - $x1) / 4}]
      if {$x >= $x1 + $margin && $x <= $x2 - $margin && $y >= $y1 && $y <= $y2} {
        set found 1
        break
      }
    }
    if {!$found} {
      incr missed
    }
  }
  puts "$net: [llength $boxes] M9 straps, [llength $points($net)] feed points, $missed off the straps"
  if {$missed} {
    error "$missed $net feed points are not on an M9 strap of $net"
  }
}

# Collect the landings on each slice, in the slice's own frame
proc to_slice_frame {inst x y} {
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 {return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]]}
    MX {return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]]}
    default {error "[$inst getName]: orientation [$inst getOrient] not handled"}
  }
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_cell} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
foreach inst $slices {
  foreach net {VDD VSS} {
    set landings([$inst getName],$net) {}
  }
}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach inst $slices {
        set box [$inst getBBox]
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          lappend landings([$inst getName],$net) [to_slice_frame $inst $x $y]
          break
        }
      }
    }
  }
}

# Check that every copy gets the same landings, on every strap, at the pitch asked for
foreach net {VDD VSS} {
  set slice_straps 0
  foreach mpin [[[[ord::get_db] findMaster $slice_cell] findMTerm $net] getMPins] {
    foreach mbox [$mpin getGeometry] {
      incr slice_straps [expr {[[$mbox getTechLayer] getName] eq "M6"}]
    }
  }
  set pattern [lsort -integer -index 1 [lsort -integer -index 0 $landings(u_slice0,$net)]]
  foreach inst $slices {
    set other [lsort -integer -index 1 [lsort -integer -index 0 $landings([$inst getName],$net)]]
    if {$other ne $pattern} {
      error "[$inst getName]: $net landings differ from those of u_slice0"
    }
  }
  set strap_count 0
  set widest 0
  set end_gap 0
  set first [ord::microns_to_dbu $strap_left]
  set last [ord::microns_to_dbu $strap_right]
  foreach y [lsort -unique -integer [lmap point $pattern {lindex $point 1}]] {
    set xs [lsort -integer [lmap point $pattern {if {[lindex $point 1] == $y} {lindex $point 0} else continue}]]
    incr strap_count
    set end_gap [expr {max($end_gap, [lindex $xs 0] - $first, $last - [lindex $xs end])}]
    for {set k 1} {$k < [llength $xs]} {incr k} {
      set widest [expr {max($widest, [lindex $xs $k] - [lindex $xs [expr {$k - 1}]])}]
    }
  }
  set widest_um [ord::dbu_to_microns $widest]
  puts [format "%s: %d landings on %d slice straps, widest step %.3f um, %.3f um at most from a strap end" \
    $net [llength $pattern] $strap_count $widest_um [ord::dbu_to_microns $end_gap]]
  if {$widest_um > $landing_pitch_max} {
    error "$net landings are $widest_um um apart, over $landing_pitch_max um"
  }
  if {$strap_count != $slice_straps} {
    error "$net lands on $strap_count of the slice's $slice_straps M6 straps"
  }
  set landing_pattern($net) $pattern
}

# Write the landings as feed points for the slice's own IR run
set out [open $::env(RESULTS_DIR)/slice_landing.toml w]
puts $out "# Points where the top lands on the supply straps of $slice_cell, in its own frame"
puts $out "\[power\]"
foreach net {VDD VSS} {
  puts $out "sources.$net = \["
  foreach point $landing_pattern($net) {
    puts $out [format {  ["M6", %.3f, %.3f],} [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]]
  }
  puts $out "\]"
}
close $out

write_db $::env(RESULTS_DIR)/2_pdn.odb
write_def $::env(RESULTS_DIR)/2_pdn.def
