# M6 track reservation

# Find the M6 tracks
set m6_layer [[ord::get_db_tech] findLayer $reserved_layer]
set m6_tracks [[$block findTrackGrid $m6_layer] getGridY]
set m6_half_width [expr {[$m6_layer getWidth] / 2}]
set die [$block getDieArea]

# Block every third M6 track across the whole slice for the top's buses
# The obstruction is one wire wide, so the tracks on either side keep their full use.
set reserved 0
set index 0
foreach track $m6_tracks {
  if {$index % $reserved_every == $reserved_phase} {
    odb::dbObstruction_create $block $m6_layer [$die xMin] [expr {$track - $m6_half_width}] \
      [$die xMax] [expr {$track + $m6_half_width}]
    incr reserved
  }
  incr index
}
puts "reserve_m6: $reserved of $index M6 tracks kept free"
