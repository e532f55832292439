# Slice abstract

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $flow_dir/settings_back_end.tcl
set out $::env(SLICE_OUT)
set abstract $::env(SLICE_LEF)

# Read the views and the final layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_db $out/5_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [$die yMax]
set band_bottom [expr {$die_height - round($abstract_pin_band * $dbu)}]

# Format a box in microns
proc lef_rect {x1 y1 x2 y2} {
  set dbu $::dbu
  format "RECT %.4f %.4f %.4f %.4f ;" [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}] \
    [expr {double($x2) / $dbu}] [expr {double($y2) / $dbu}]
}

# Collect the M5 and M6 shapes of every routed net, vias included
# Each entry is {layer net x1 y1 x2 y2}.
set shapes {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $abstract_exact_layers} {
          lappend shapes [list $layer $net [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } else {
      set layer [[$shape getTechLayer] getName]
      if {$layer in $abstract_exact_layers} {
        lappend shapes [list $layer $net [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
puts "abstract: [llength $shapes] routed shapes on $abstract_exact_layers"

# Sort the shapes: M6 wires are obstructions, and M5 wires count only in the band along the pin edge
# A wire of a pin's own net that reaches into the band joins that pin, so the top lands on metal of its
# own net. Every other wire in the band is an obstruction.
set pin_shapes [dict create]
set m5_band {}
set m6_obstructions {}
foreach entry $shapes {
  lassign $entry layer net x1 y1 x2 y2
  if {$layer eq $reserved_layer} {
    lappend m6_obstructions [list $x1 $y1 $x2 $y2]
  } elseif {$y2 > $band_bottom} {
    set clipped [list $x1 [expr {max($y1, $band_bottom)}] $x2 $y2]
    set bterms [$net getBTerms]
    if {[llength $bterms] == 1} {
      dict lappend pin_shapes [[lindex $bterms 0] getName] [list $layer {*}$clipped]
    } else {
      lappend m5_band $clipped
    }
  }
}

# Check that no slice metal lies on a reserved M6 track
set reserved_boxes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq $reserved_layer} {
    lappend reserved_boxes [list [$box yMin] [$box yMax]]
  }
}
set on_reserved 0
foreach box $m6_obstructions {
  lassign $box x1 y1 x2 y2
  foreach track $reserved_boxes {
    if {$y1 < [lindex $track 1] && $y2 > [lindex $track 0]} {
      incr on_reserved
    }
  }
}
if {$on_reserved} {
  error "abstract: $on_reserved routed M6 shapes lie on reserved tracks"
}
puts "abstract: [llength $reserved_boxes] reserved M6 tracks stay open"

# Write the header and outline
set lef [open $abstract w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef [format "  SIZE %.4f BY %.4f ;" [expr {double([$die xMax]) / $dbu}] [expr {double($die_height) / $dbu}]]
puts $lef "  SYMMETRY X Y ;"

# Write the pins, the supply pins being the M6 straps
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  if {$name in $abstract_clock_ports} {
    set use CLOCK
  }
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [dict get $directions [$bterm getIoType]] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  set port_shapes [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend port_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[dict exists $pin_shapes $name]} {
    foreach entry [dict get $pin_shapes $name] {
      dict lappend port_shapes [lindex $entry 0] [lrange $entry 1 end]
    }
  }
  dict for {layer boxes} $port_shapes {
    puts $lef "      LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      puts $lef "        [lef_rect {*}$box]"
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

# Close the lower layers, and M5 up to the band along the pin edge
puts $lef "  OBS"
foreach layer $abstract_obstruct_layers {
  set top [expr {$layer eq $pin_layer ? $band_bottom : $die_height}]
  puts $lef "    LAYER $layer ;"
  puts $lef "      [lef_rect [$die xMin] [$die yMin] [$die xMax] $top]"
}

# Give the band and M6 by the shapes that the slice uses
foreach layer [list $pin_layer $reserved_layer] boxes [list $m5_band $m6_obstructions] {
  if {[llength $boxes]} {
    puts $lef "    LAYER $layer ;"
    foreach box [lsort -unique $boxes] {
      puts $lef "      [lef_rect {*}$box]"
    }
  }
}
puts $lef "  END"
puts $lef "END $design"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts [format "abstract: wrote %s, %d band shapes on %s, %d shapes on %s" $abstract \
  [llength $m5_band] $pin_layer [llength $m6_obstructions] $reserved_layer]
