# Slice power grid

# Connect the supply pins of every cell and macro
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails on M1 and M2 and straps on M5
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset [expr {$m5_strap_pitch / 2}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Join the M5 straps to the M4 supply pins where they cross a macro
define_pdn_grid -name macros -macro -cells $macro_masters -orient $legal_orientations \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M5}

# Build the rails, the M5 straps and their vias
pdngen

# Take out the M4 to M5 vias on a macro's supply stripes next to its signal pins
# The kit's SRAM views start their M4 supply stripes 24 nm from the signal pins on the pin edge,
# on overlapping heights. A via there puts its M4 pad 37 nm from the end of the wire into the
# signal pin, under the 40 nm that M4 needs (M4.S.2). Each stripe keeps the vias of the other
# M5 straps along its length.
set via_keepout [expr {round($macro_pin_via_keepout * $dbu)}]
set doomed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set pins_left ""
  set pins_right ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$pins_left eq "" || [$box xMin] < $pins_left} {
      set pins_left [$box xMin]
    }
    if {$pins_right eq "" || [$box xMax] > $pins_right} {
      set pins_right [$box xMax]
    }
  }
  set macro_box [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne "M4"} {
          continue
        }
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        if {$y > [$macro_box yMin] && $y < [$macro_box yMax]
            && $x > $pins_left - $via_keepout && $x < $pins_right + $via_keepout} {
          lappend doomed $sbox
        }
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
puts "pdn: took out [llength $doomed] M4 to M5 vias beside macro signal pins"

# M6 straps
# The grid generator builds no M5 to M6 via on a minimum-width M6 strap, so the M6 straps, their vias
# and the supply pins are drawn here. Each strap sits on one free track: VDD on phase 1, VSS on phase 2.
set m6_layer [[ord::get_db_tech] findLayer $reserved_layer]
set m5_layer [[ord::get_db_tech] findLayer M5]
set m6_via [[ord::get_db_tech] findVia VIA56]
set m6_tracks [[$block findTrackGrid $m6_layer] getGridY]
set m6_half_width [expr {round($m6_strap_width * $dbu / 2)}]
set m6_track_pitch [expr {[lindex $m6_tracks 1] - [lindex $m6_tracks 0]}]
set m6_strap_tracks [expr {round($m6_strap_pitch * $dbu) / $m6_track_pitch}]
if {$m6_strap_tracks % $reserved_every != 0} {
  error "pdn: the M6 strap pitch must be a multiple of $reserved_every tracks"
}
set core [$block getCoreArea]

foreach net_name {VDD VSS} phase {1 2} type {POWER GROUND} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Collect the M5 straps of this net
  set m5_straps {}
  foreach box [$swire getWires] {
    if {![$box isVia] && [$box getTechLayer] eq $m5_layer && [$box getDY] > [$box getDX]} {
      lappend m5_straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
  }

  # Make the supply pin of the slice
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType $type
  $term setIoType INOUT
  $term setSpecial
  set pin [odb::dbBPin_create $term]

  # Draw a strap on every track of this phase, with a via to each M5 strap it crosses
  set straps 0
  set vias 0
  set index 0
  foreach track $m6_tracks {
    set in_core [expr {$track - $m6_half_width >= [$core yMin] && $track + $m6_half_width <= [$core yMax]}]
    if {$in_core && $index % $m6_strap_tracks == ($reserved_phase + $phase) % $reserved_every} {
      odb::dbSBox_create $swire $m6_layer [$core xMin] [expr {$track - $m6_half_width}] \
        [$core xMax] [expr {$track + $m6_half_width}] STRIPE
      odb::dbBox_create $pin $m6_layer [$core xMin] [expr {$track - $m6_half_width}] \
        [$core xMax] [expr {$track + $m6_half_width}]
      incr straps
      foreach strap $m5_straps {
        lassign $strap x bottom top
        if {$track - $m6_half_width >= $bottom && $track + $m6_half_width <= $top} {
          foreach offset $m6_via_offsets {
            odb::dbSBox_create $swire $m6_via [expr {$x + round($offset * $dbu)}] $track STRIPE
            incr vias
          }
        }
      }
    }
    incr index
  }
  $pin setPlacementStatus FIRM
  puts "pdn: $net_name has $straps M6 straps and $vias vias to M5"
}
