# Flat clock tree report

# Take the bounds and procedures of the clock check
# The figures are judged by make flat-clock, apart from the session's timing verdict.
set clock_bounds_only 1
source scripts/check_clock.tcl
set clock_tag flat_clock
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the linked design has no database to walk"
}

# Collect the register and SRAM clock pins of clk
set clock_name clk
set clock [get_clocks $clock_name]
set clock_pins [all_registers -clock $clock_name -edge_triggered -clock_pins]
set sram_count 0
foreach macro $macro_masters {
  foreach sram [get_cells -hierarchical -quiet -filter "ref_name == $macro" *] {
    foreach pin [get_pins -quiet -of_objects $sram] {
      if {[get_property $pin name] in $macro_clock_pins
          && $clock_name in [lmap found [get_property $pin clocks] {get_name $found}]} {
        lappend clock_pins $pin
        incr sram_count
      }
    }
  }
}
puts "flat_clock: [llength $clock_pins] clock pins of $clock_name, $sram_count of them on SRAMs"

# Sort the latest rising arrival at each pin by owner
set period [get_property $clock period]
set owners [linsert $slices 0 fsr_top]
set arrivals [dict create]
set latest [dict create]
foreach owner $owners {
  dict set arrivals $owner {}
}
set unclocked 0
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set arrival [rising_arrival $name $period]
  if {$arrival eq ""} {
    incr unclocked
    continue
  }
  set owner [owner_of $name]
  dict lappend arrivals $owner $arrival
  if {![dict exists $latest $owner] || $arrival > [lindex [dict get $latest $owner] 0]} {
    dict set latest $owner [list $arrival $name]
  }
}
if {$unclocked} {
  unmeasured "$clock_name arrivals" "$unclocked clock pins of $clock_name have no arrival"
}

# Print insertion and skew for each owner and for the whole tree
# The clock's arrival at each slice's pin is given too, so that the slice's own share can be read off.
set clock_report [open $reports/clock.rpt w]
set header [format "%-8s %7s %9s %9s %9s %9s" owner pins "pin ps" "min ps" "max ps" "skew ps"]
puts $clock_report $header
puts "flat_clock: $header"
set all_arrivals {}
foreach owner $owners {
  set times [dict get $arrivals $owner]
  if {[llength $times] == 0} {
    unmeasured "$owner arrivals" "$owner has no clock pin of $clock_name with an arrival"
    continue
  }
  lappend all_arrivals {*}$times
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set pin_arrival -
  if {$owner in $slices} {
    set pin_arrival [format %.1f [get_property [get_pins $owner/$clock_name] arrival_max_rise]]
  }
  set line [format "%-8s %7d %9s %9.1f %9.1f %9.1f" $owner [llength $times] $pin_arrival $low $high [expr {$high - $low}]]
  puts $clock_report $line
  puts "flat_clock: $line"
}
if {[llength $all_arrivals] == 0} {
  close $clock_report
  give_up "no clock pin of $clock_name has an arrival"
}
set low [tcl::mathfunc::min {*}$all_arrivals]
set high [tcl::mathfunc::max {*}$all_arrivals]
set skew [expr {$high - $low}]
set line [format "%-8s %7d %9s %9.1f %9.1f %9.1f" all [llength $all_arrivals] - $low $high $skew]
puts $clock_report $line
close $clock_report
puts "flat_clock: $line"

# Report the whole tree's insertion and skew, which have no bound of their own
set whole_latest [lindex [lsort -real -index 0 [dict values $latest]] end]
puts [format "flat_clock: whole tree insertion %.1f ps, no bound, at %s" {*}$whole_latest]
puts [format "flat_clock: whole tree skew %.1f ps, no bound, %.1f to %.1f ps" $skew $low $high]

# Give the flat net that crosses a slice pin, from whichever side has a cell on it
proc boundary_net {pin} {
  if {$pin eq "NULL"} {
    return "NULL"
  }
  foreach net [list [$pin getModNet] [[$pin getChildModBTerm] getModNet]] {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
  }
  return "NULL"
}

proc module_pin {slice name} {
  foreach pin [[[ord::get_db_block] findModInst $slice] getModITerms] {
    if {[$pin getName] eq $name} {
      return $pin
    }
  }
  return "NULL"
}

# Tell whether a net belongs to a clock tree by the clocks at its driver
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [llength [pin_clocks [iterm_name $iterm]]]} {
      return 1
    }
  }
  return 0
}

# Collect the top's registers of clk on paths through each slice's pins, leaving out the scan pins
set top_registers [dict create]
foreach slice $slices {
  set module_inst [$block findModInst $slice]
  if {$module_inst eq "NULL"} {
    give_up "$slice has no module instance in the database"
  }
  set found [dict create]
  foreach pin [$module_inst getModITerms] {
    set net [boundary_net $pin]
    if {$net eq "NULL" || [clock_net $net] || [scan_pin [$pin getName]]} {
      continue
    }
    set direction [expr {[[$pin getChildModBTerm] getIoType] eq "INPUT" ? "backward" : "forward"}]
    foreach register [walk_registers [list $net] $direction fsr_top] {
      dict set found $register 1
    }
  }
  set registers {}
  foreach register [dict keys $found] {
    if {$clock_name in [pin_clocks [iterm_name $register]]} {
      lappend registers $register
    }
  }
  dict set top_registers $slice $registers
}

# Judge the unshared clock path of every top register and slice pin pair, with the slice's latest register
set overall {}
foreach slice $slices {
  set name "unshared path $slice"
  set registers [dict get $top_registers $slice]
  set pin_net [boundary_net [module_pin $slice $clock_name]]
  set slice_path [expr {$pin_net eq "NULL" ? "" : [clock_path $pin_net]}]
  set slice_arrival [get_property [get_pins $slice/$clock_name] arrival_max_rise]
  if {[llength $registers] == 0 || $slice_path eq "" || ![string is double -strict $slice_arrival]
      || ![dict exists $latest $slice]} {
    unmeasured $name "no top register on its pins, or $slice/$clock_name has no clock path or arrival"
    continue
  }
  set inside [expr {[lindex [dict get $latest $slice] 0] - $slice_arrival}]
  lassign [worst_unshared $registers $slice_path $slice_arrival $inside] broken worst
  if {$broken} {
    unmeasured $name "$broken registers have a broken clock path or no arrival"
    continue
  }
  lassign $worst unshared register node register_part slice_part
  judge $name $unshared $unshared_bound_ps [format \
    "at %s and %s, shared cell %s, %.1f + %.1f + %.1f ps over %d registers" \
    $register [lindex [dict get $latest $slice] 1] $node $register_part $slice_part $inside [llength $registers]]
  if {$overall eq "" || $unshared > [lindex $overall 0]} {
    set overall [list $unshared $slice $register]
  }
}
if {$overall ne ""} {
  lassign $overall unshared slice register
  judge "unshared path all" $unshared $unshared_bound_ps "at $slice and $register"
} else {
  unmeasured "unshared path all" "no slice was measured"
}

# Collect the rising-edge registers of each slice, whose mean arrival the slice's port budgets count from
set slice_means [dict create]
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set owner [owner_of $name]
  set arrival [rising_arrival $name $period]
  if {$owner ne "fsr_top" && $arrival ne ""} {
    dict lappend slice_means $owner $arrival
  }
}

# Judge each slice's pin offset: the mean of its top registers against the mean of its own registers
foreach slice $slices {
  set name "slice pin offset $slice"
  set top_arrivals {}
  foreach register [dict get $top_registers $slice] {
    set arrival [rising_arrival [iterm_name $register] $period]
    if {$arrival ne ""} {
      lappend top_arrivals $arrival
    }
  }
  if {[llength $top_arrivals] == 0 || [llength $top_arrivals] != [llength [dict get $top_registers $slice]]
      || ![dict exists $slice_means $slice]} {
    unmeasured $name "a register on either side has no arrival"
    continue
  }
  set slice_arrivals [dict get $slice_means $slice]
  set top_mean [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
  judge $name [expr {$top_mean - $slice_mean}] $slice_offset_bound_ps [format \
    "mean of %d top registers %.1f ps, of %d slice registers %.1f ps" \
    [llength $top_arrivals] $top_mean [llength $slice_arrivals] $slice_mean] 1
}

# Judge the skew among the top's own rising-edge registers of clk
set register_arrivals {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[owner_of $name] ne "fsr_top"} {
    continue
  }
  set arrival [rising_arrival $name $period]
  if {$arrival eq ""} {
    unmeasured "register skew" "$name has no arrival"
    continue
  }
  lappend register_arrivals $name $arrival
}
if {[llength $register_arrivals]} {
  set sorted [lsort -real -stride 2 -index 1 $register_arrivals]
  lassign [lrange $sorted 0 1] earliest low
  lassign [lrange $sorted end-1 end] latest_pin high
  judge "register skew" [expr {$high - $low}] $register_skew_bound_ps [format \
    "%d registers, %.1f ps at %s to %.1f ps at %s" [expr {[llength $sorted] / 2}] $low $earliest $high $latest_pin]
} else {
  unmeasured "register skew" "no top register of $clock_name"
}

# Judge the tck tree, with the latest wrck register of each slice as a sink
set tck_period [get_property [get_clocks tck] period]
set tck_arrivals {}
set wrck_latest [dict create]
foreach pin [all_registers -clock tck -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set arrival [rising_arrival $name $tck_period]
  if {$arrival eq ""} {
    unmeasured "tck insertion" "$name has no arrival"
    continue
  }
  set owner [owner_of $name]
  if {$owner eq "fsr_top"} {
    lappend tck_arrivals $name $arrival
  } elseif {![dict exists $wrck_latest $owner] || $arrival > [lindex [dict get $wrck_latest $owner] 1]} {
    dict set wrck_latest $owner [list $name $arrival]
  }
}
if {[llength $tck_arrivals] == 0} {
  unmeasured "tck insertion" "no top register of tck"
} else {
  set sorted [lsort -real -stride 2 -index 1 $tck_arrivals]
  lassign [lrange $sorted end-1 end] latest_pin high
  judge "tck insertion" $high $tck_insertion_bound_ps [format "%d registers, at %s" [expr {[llength $sorted] / 2}] $latest_pin]
  set sinks $tck_arrivals
  foreach slice $slices {
    if {![dict exists $wrck_latest $slice]} {
      unmeasured "tck skew" "$slice has no wrck register with an arrival"
      continue
    }
    lappend sinks {*}[dict get $wrck_latest $slice]
  }
  set sorted [lsort -real -stride 2 -index 1 $sinks]
  lassign [lrange $sorted 0 1] earliest low
  lassign [lrange $sorted end-1 end] latest_pin high
  judge "tck skew" [expr {$high - $low}] $tck_skew_bound_ps [format "%.1f ps at %s to %.1f ps at %s" \
    $low $earliest $high $latest_pin]
}

if {$clock_failures == 0} {
  puts "flat_clock: PASS, the top's tree and the whole tree within their bounds"
} else {
  puts "flat_clock: FAIL, $clock_failures clock figures out of bounds or unmeasured"
}
