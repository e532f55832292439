# Top clock gates at the middle of their registers

# Move every clock gate on clk to the middle of the box of the registers that it clocks, before
# their trees are built. Placed by their enable logic, the gates of the steer and report entries
# stood at one end of registers that spread over up to 220 um of the spine, and their trees arrived
# up to 45 ps apart within one gate and 40 ps late at the report unit (runs/top_clock_3.rst). The
# gates keep the branch that the trunk step gave them.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst isFixed]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  lassign [$inst getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
  if {$distance > $gate_move_minimum} {
    $inst setLocation $x $y
    incr moved
    puts [format "clock gates: %s moved %.1f um to %.1f %.1f" [$inst getName] $distance \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
detailed_placement
puts "clock gates: $moved gates moved to the middle of their registers"
