# Cell counts by unit

if {[llength $argv] < 4} {
  error "usage: synth_units.tcl LEVEL OUT_DIR SDC RTL_FILE..."
}
lassign $argv level out sdc
set files [lrange $argv 3 end]
puts "synth_units: $level, [llength $files] RTL files, constraints $sdc"

# Set up the level as its own synthesis script does
set macros {}
if {$level eq "fsr_slice"} {
  set macros {fakeram_256x128 fakeram_32x46 fakeregfile_64x64 fakeram7_128x64}
} elseif {$level ne "fsr_top"} {
  error "synth_units: unknown level $level"
}
source [file join [file dirname [info script]] synth_common.tcl]

# Keep every module as a group of cells
# With -across the logic is still optimised over the module borders, as in the flat run, and only the
# grouping of the cells is kept. The flat netlist then names every cell after the path of its module.
set_keep_hierarchy -all -across

# Read and constrain
if {$level eq "fsr_top"} {
  read_rtl -top fsr_top -blackbox fsr_slice {*}$files
} else {
  read_rtl -top fsr_slice {*}$files
}
read_sdc -read_dir /opt/signoff $sdc

# Build and write
synthesize
write_netlist -flat -paths $out/$level.v
write_cell_report $out/counts.txt
puts "synth_units: wrote $out/$level.v"

# Sort a cell into the columns of the table
proc cell_kind {master} {
  if {![regexp {_ASAP7_} $master]} {
    return macros
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    return flops
  } elseif {[regexp {^(DHL|DLL)} $master]} {
    return latches
  } elseif {[regexp {^ICG} $master]} {
    return clock_gates
  } elseif {[regexp {^(BUF|HB)} $master]} {
    return buffers
  } elseif {[regexp {^INV} $master]} {
    return inverters
  }
  return logic
}

# Name the unit of a cell at a depth: the path down to its depth-th instance named u_*
# A cell above that depth counts as its own unit's, and a cell outside every such instance as the level's.
proc unit_of {name depth} {
  set path {}
  set unit {}
  set found 0
  foreach part [lrange [split $name .] 0 end-1] {
    lappend path $part
    if {[string match u_* $part]} {
      incr found
      set unit [join $path .]
      if {$found == $depth} {
        return $unit
      }
    }
  }
  if {$found == 0} {
    return "(level)"
  }
  return "$unit (own)"
}

# Count the netlist's cells by unit at depths 1 and 2
set kinds {macros flops latches clock_gates buffers inverters logic}
set netlist [open $out/$level.v r]
set cells 0
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\\?(\S+)\s*\(} $line -> master name]} {
    continue
  }
  if {![regexp {_ASAP7_|^fakeram|^fakeregfile|^fsr_slice$} $master]} {
    continue
  }
  incr cells
  set kind [cell_kind $master]
  foreach depth {1 2} {
    set unit [unit_of $name $depth]
    set units($depth,$unit) 1
    incr count($depth,$unit,cells)
    incr count($depth,$unit,$kind)
  }
}
close $netlist
puts "synth_units: $cells cells counted"

# Write one line per unit
set report [open $out/units.tsv w]
puts $report [join [list depth unit cells {*}$kinds] \t]
foreach key [lsort -dictionary [array names units]] {
  lassign [split $key ,] depth unit
  set row [list $depth $unit]
  foreach column [list cells {*}$kinds] {
    if {[info exists count($depth,$unit,$column)]} {
      lappend row $count($depth,$unit,$column)
    } else {
      lappend row 0
    }
  }
  puts $report [join $row \t]
}
close $report
puts "synth_units: $level done, table $out/units.tsv"
