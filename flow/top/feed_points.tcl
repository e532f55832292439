# Bump feed points

# Read the generated bump file into a dict of the die it was made for and the
# feed points of each net
proc read_feed_points {file_name} {
  set feed [open $file_name]
  set result [dict create die ""]
  set net ""
  foreach line [split [read $feed] "\n"] {
    if {[regexp {^# die ([\d.]+ x [\d.]+) um} $line -> die]} {
      dict set result die $die
    } elseif {[regexp {^sources\.(\w+)} $line -> net]} {
      dict set result $net {}
    } elseif {[regexp {\["M9", ([-\d.]+), ([-\d.]+)\]} $line -> x y]} {
      dict lappend result $net [list $x $y]
    }
  }
  close $feed
  return $result
}
