# Slice supply landings

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out $::env(SLICE_OUT)
set landing_file $::env(SLICE_LANDING)

# Read the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $out/5_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the top's M7 strap pairs from its own settings, so both levels use one pattern
set top_settings [interp create]
$top_settings eval [list source $flow_dir/../top/settings.tcl]
set m7_width [$top_settings eval {set m7_width}]
set m7_pitch [$top_settings eval {set m7_pitch}]
set m7_pair_spacing [$top_settings eval {set m7_pair_spacing}]
interp delete $top_settings

# Find the M6 straps of each supply and their common length
set straps {}
set strap_left ""
set strap_right ""
foreach net_name {VDD VSS} {
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne $reserved_layer} {
        continue
      }
      set left [expr {double([$box xMin]) / $dbu}]
      set right [expr {double([$box xMax]) / $dbu}]
      lappend straps [list $net_name [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      if {$strap_left eq "" || $left < $strap_left} {
        set strap_left $left
      }
      if {$strap_right eq "" || $right > $strap_right} {
        set strap_right $right
      }
    }
  }
}

# Centre the M7 pairs on the straps' length, VDD first in each pair, as the top's grid does
set pair_width [expr {2 * $m7_width + $m7_pair_spacing}]
set pairs [expr {int(floor(($strap_right - $strap_left - $pair_width) / $m7_pitch)) + 1}]
set first_x [expr {($strap_left + $strap_right - ($pairs - 1) * $m7_pitch - $m7_width - $m7_pair_spacing) / 2.0}]
set net_offset [dict create VDD 0.0 VSS [expr {$m7_width + $m7_pair_spacing}]]
puts [format "landing: M6 straps from %.3f to %.3f um, %d landings a strap at %.1f um" \
  $strap_left $strap_right $pairs $m7_pitch]

# Write every landing as a feed point of the slice's own IR run
set toml [open $landing_file w]
puts $toml "# Landings of the top's via stacks on the M6 straps of $design, in its own frame"
puts $toml "\[power\]"
foreach net_name {VDD VSS} {
  set count 0
  puts $toml "sources.$net_name = \["
  foreach strap [lsort -real -index 1 $straps] {
    lassign $strap strap_net y
    if {$strap_net ne $net_name} {
      continue
    }
    for {set pair 0} {$pair < $pairs} {incr pair} {
      set x [expr {$first_x + [dict get $net_offset $net_name] + $pair * $m7_pitch}]
      puts $toml [format "  \[\"%s\", %.3f, %.3f\]," $reserved_layer $x $y]
      incr count
    }
  }
  puts $toml "\]"
  puts "landing: $count feed points on $net_name"
}
close $toml
puts "landing: wrote $landing_file"

# Compare with the landings that the top's grid reports, where the top has been built
if {[info exists ::env(TOP_LANDING)] && [file exists $::env(TOP_LANDING)]} {
  set points {}
  foreach file [list $landing_file $::env(TOP_LANDING)] {
    set source [open $file]
    lappend points [lsort [regexp -all -inline {\[\"M6\", [0-9.]+, [0-9.]+\]} [read $source]]]
    close $source
  }
  if {[lindex $points 0] eq [lindex $points 1]} {
    puts "landing: the same [llength [lindex $points 0]] points as $::env(TOP_LANDING)"
  } else {
    puts "landing: warning, $::env(TOP_LANDING) differs, so the top was built on another abstract"
  }
}
