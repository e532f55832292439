# Flow checks after placement
#
# Expects the design loaded with its SDC read into sdc_messages (the output
# of read_sdc). Stops the flow with an error on an unconstrained endpoint, an
# SDC object that matches nothing, an illegal macro or an unconnected supply.

set check_failures {}

# Count unconstrained endpoints
set unconstrained [with_output_to_variable setup_messages {
  check_setup -unconstrained_endpoints -verbose
}]
foreach line [split $setup_messages "\n"] {
  if {[regexp -nocase {unconstrained endpoint} $line]} {
    lappend check_failures "timing: $line"
  }
}

# Find SDC objects that matched nothing
foreach line [split $sdc_messages "\n"] {
  if {[regexp -nocase {not found|matches nothing|no .* matched} $line]} {
    lappend check_failures "sdc: $line"
  }
}

# Check every macro is placed, on the grid and clear of other macros
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    if {![$inst isPlaced]} {
      lappend check_failures "macro: [$inst getName] is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend check_failures "macro: [$inst getName] is off the manufacturing grid"
    }
    if {[$box xMin] < [[$block getCoreArea] xMin] || [$box xMax] > [[$block getCoreArea] xMax]
        || [$box yMin] < [[$block getCoreArea] yMin] || [$box yMax] > [[$block getCoreArea] yMax]} {
      lappend check_failures "macro: [$inst getName] lies outside the core"
    }
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend check_failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}

# Check every supply pin is on a net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        lappend check_failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

# Stop on any failure
if {[llength $check_failures]} {
  foreach failure $check_failures {
    puts "flow check: $failure"
  }
  if {$open_supplies > 5} {
    puts "flow check: $open_supplies supply pins are not connected"
  }
  error "flow checks failed"
}
puts "flow check: no unconstrained endpoint, no unmatched SDC object, [llength $macros] macros legal, every supply pin connected"
