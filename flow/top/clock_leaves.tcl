# Top leaf nets below the trunk

# List the nets to build trees on: the branch nets and tck, then every clock gate or inverter output
# below them
set leaf_nets {}
set gate_nets {}
set queue {}
foreach net [[ord::get_db_block] getNets] {
  if {[string match clock_branch_*_net [$net getName]] || [$net getName] eq "tck"} {
    lappend queue $net
  }
}
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  if {[string match clock_branch_*_net [$net getName]] || [$net getName] eq "tck"} {
    lappend leaf_nets [$net getName]
  } else {
    lappend gate_nets [$net getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(ICG|INV|BUF)} [$master getName]]} {
      continue
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}
puts "clock leaves: [llength $leaf_nets] branch nets and [llength $gate_nets] gate nets get a leaf tree"
