# Clock routes held to their span

# The spine is full, and the router led the tree's nets out over the slices and back, up to six
# times their span. Hold each net that drives only tree cells or block pins to M6 and M7 and to
# 1.2 times its span plus 20 um, so that it is routed first and gives way last.
set clock_nets_held 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set registers 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} {
        incr registers
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {$registers > 0 || [llength $xs] < 2} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set_net_routing -layers M6-M7 -max_length [expr {1.2 * $span + 20.0}] [$net getName]
  incr clock_nets_held
}
puts "clock routes: $clock_nets_held tree nets held to M6 and M7 and to 1.2 times their span plus 20 um"
