#!/usr/bin/env tclsh
# Top scan chain trace

if {[llength $argv] < 6} {
  puts stderr "usage: trace_chains_top.tcl NETLIST SLICE_LISTING FLOW_RECORD CHAINS OUT_DIR MODEL_FILE..."
  exit 2
}
lassign $argv netlist slice_listing flow_record chain_count out_dir
set model_files [lrange $argv 5 end]
set top fsr_top
set slice_module fsr_slice

proc base_cell {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} cell
  return $cell
}

proc plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  return $text
}

# Return the output ports of every module in a source, by module name. Only
# the header and the direction statements are read, because the slice netlist
# is read here too.
proc module_outputs {text} {
  set result {}
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {![regexp {\mmodule\s+(\w+)} $chunk -> name]} {
      continue
    }
    set outputs {}
    foreach statement [split $chunk ";"] {
      if {![regexp {^\s*(input|output|inout)\M} $statement] && ![regexp {\mmodule\s} $statement]} {
        continue
      }
      set direction ""
      foreach token [regexp -all -inline {\[[^\]]*\]|\w+|[,()]} $statement] {
        switch -- $token {
          module - input - inout { set direction in }
          output { set direction out }
          "," - "(" - ")" - reg - wire - logic - signed {}
          default {
            if {$direction eq "out" && [string index $token 0] ne "\["} {
              lappend outputs $token
            }
          }
        }
      }
    }
    dict set result $name [lsort -unique $outputs]
  }
  return $result
}

# Learn the output pins of every cell and macro model
foreach file $model_files {
  dict for {name outputs} [module_outputs [read_text $file]] {
    set cell_outputs([base_cell $name]) $outputs
  }
}
puts "trace: [array size cell_outputs] cell and macro models read"
if {![info exists cell_outputs($slice_module)]} {
  puts "trace: FAIL, no module $slice_module among the model files"
  exit 1
}

# Read the slice chains: scan input, inversion and length of each
set channel [open $slice_listing]
while {[gets $channel line] >= 0} {
  lassign $line - index from inverted length latches flops
  set slice_chain($index) [list $from $inverted $length]
}
close $channel
set slice_chain_count [array size slice_chain]
puts "trace: $slice_chain_count slice chains read from $slice_listing"
if {$slice_chain_count == 0} {
  puts "trace: FAIL, no slice chains in $slice_listing"
  exit 1
}

# Read the top flops of each chain in the order the flow stitched them
set channel [open $flow_record]
while {[gets $channel line] >= 0} {
  if {[regexp {^(\d+)\s+(.+)$} [string trim $line] -> chain name]} {
    lappend flow_flops($chain) [string map {\\[ [ \\] ]} $name]
  }
}
close $channel
puts "trace: [array size flow_flops] chains in the flow record $flow_record"

# Split a connection into its bits, bit 0 last in a concatenation
proc connection_bits {expression} {
  set expression [string trim $expression]
  if {[string index $expression 0] eq "\{"} {
    set bits {}
    foreach element [split [string range $expression 1 end-1] ","] {
      lappend bits [plain $element]
    }
    return [lreverse $bits]
  }
  return [list [plain $expression]]
}

# Read the top's statements
set text [read_text $netlist]
if {![regexp -indices "\\mmodule\\s+$top\\M" $text range]} {
  puts "trace: FAIL, module $top not found in $netlist"
  exit 1
}
set body [string range $text [lindex $range 1]+1 end]
set body [string range $body 0 [string first endmodule $body]-1]
set instance_count 0
set slice_instances {}
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set keyword [lindex [split $statement " \t\n"] 0]
  switch -- $keyword {
    input {
      if {[regexp {^input\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> msb lsb names]} {
        foreach name [split $names ","] {
          set name [plain $name]
          if {$msb eq ""} {
            set driver($name) [list port $name]
            continue
          }
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            set driver($name\[$bit\]) [list port $name\[$bit\]]
          }
        }
      }
    }
    assign {
      if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
        set driver([plain $left]) [list assign [plain $right]]
      }
    }
    output - inout - wire - reg - module {}
    default {
      if {![regexp {^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
        continue
      }
      set name [plain $name]
      set cell_of($name) $cell
      set base [base_cell $cell]
      if {![info exists cell_outputs($base)]} {
        puts "trace: FAIL, no model for cell $cell ($name)"
        exit 1
      }
      if {$base eq $slice_module} {
        lappend slice_instances $name
      }
      set pins {}
      foreach {- pin expression} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
        set bits [connection_bits $expression]
        set output [expr {$pin in $cell_outputs($base)}]
        if {[llength $bits] == 1 && $base ne $slice_module} {
          dict set pins $pin [lindex $bits 0]
          if {$output} {
            set driver([lindex $bits 0]) [list $name $pin]
          }
          continue
        }
        for {set bit 0} {$bit < [llength $bits]} {incr bit} {
          set net [lindex $bits $bit]
          dict set pins $pin\[$bit\] $net
          if {$output} {
            set driver($net) [list $name $pin\[$bit\]]
          }
        }
      }
      set pins_of($name) $pins
      incr instance_count
    }
  }
}
puts "trace: $instance_count instances in $top, [llength $slice_instances] of them $slice_module"

# Share the slice chains out evenly, as the flow does
set slice_chains_per_chain [expr {[llength $slice_instances] * $slice_chain_count / $chain_count}]
if {$slice_chains_per_chain * $chain_count != [llength $slice_instances] * $slice_chain_count} {
  puts "trace: FAIL, [llength $slice_instances] slices of $slice_chain_count chains do not share out over $chain_count chains"
  exit 1
}
puts "trace: $slice_chains_per_chain slice chains expected on each chain"

# Follow one chain back from its scan output. A slice output scan_out[k] stands
# for slice chain k as traced in the slice netlist, and the trace goes on at
# the net on the slice input that feeds that chain.
proc trace_chain {index} {
  global driver cell_of pins_of slice_chain slice_module
  set net "scan_out\[$index\]"
  set flops {}
  set latches {}
  set segments {}
  set slice_flops 0
  set inverted 0
  set order ""
  set visited {}
  while 1 {
    if {[dict exists $visited $net]} {
      return [list loop $flops $latches $segments $slice_flops $inverted $order "loop at net $net"]
    }
    dict set visited $net 1
    set kind ""
    if {![info exists driver($net)]} {
      set problem [expr {[regexp {^\d+'[bh]} $net] ? "tied to $net" : "net $net has no driver"}]
      return [list cut $flops $latches $segments $slice_flops $inverted $order $problem]
    }
    lassign $driver($net) source pin
    if {$source eq "port"} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> from]} {
        return [list $from $flops $latches $segments $slice_flops $inverted $order ""]
      }
      return [list cut $flops $latches $segments $slice_flops $inverted $order "reaches port $pin"]
    }
    if {$source eq "assign"} {
      set net $pin
      continue
    }
    set base [base_cell $cell_of($source)]
    set pins $pins_of($source)
    if {$base eq $slice_module} {
      if {![regexp {^scan_out\[(\d+)\]$} $pin -> inner]} {
        return [list cut $flops $latches $segments $slice_flops $inverted $order "net $net driven by $source/$pin"]
      }
      if {![info exists slice_chain($inner)]} {
        return [list cut $flops $latches $segments $slice_flops $inverted $order "slice $source has no chain $inner"]
      }
      lassign $slice_chain($inner) from inner_inverted length
      lappend segments [list $source $inner $length]
      incr slice_flops $length
      set inverted [expr {$inverted ^ $inner_inverted}]
      if {$from == 255} {
        return [list cut $flops $latches $segments $slice_flops $inverted $order "chain $inner of $source is cut inside the slice"]
      }
      set kind S
      set input "scan_in\[$from\]"
    } elseif {[string match SDF* $base] && $pin eq "QN"} {
      lappend flops $source
      set kind F
      set inverted [expr {!$inverted}]
      set input SI
    } elseif {[regexp {^D[HL]L} $base] && $pin eq "Q"} {
      lappend latches $source
      set kind L
      set input D
    } elseif {[regexp {^(BUF|HB)} $base]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $base]} {
      set inverted [expr {!$inverted}]
      set input A
    } else {
      return [list cut $flops $latches $segments $slice_flops $inverted $order "net $net driven by $cell_of($source) $source/$pin"]
    }
    if {$kind ne "" && [string index $order end] ne $kind} {
      append order $kind
    }
    if {![dict exists $pins $input] || [dict get $pins $input] eq ""} {
      return [list cut $flops $latches $segments $slice_flops $inverted $order "pin $input of $source is open"]
    }
    set net [dict get $pins $input]
  }
}

# Trace every chain, compare it with the flow's record and write what the bench expects
file mkdir $out_dir
set expect [open $out_dir/chains.hex w]
set listing [open $out_dir/chains.txt w]
set faults 0
set on_chain [dict create]
set slice_use [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] from flops latches segments slice_flops inverted order problem
  set flops [lreverse $flops]
  set latches [lreverse $latches]
  set segments [lreverse $segments]
  set length [expr {[llength $flops] + $slice_flops}]
  set polarity [expr {$inverted ? "inverted" : "not inverted"}]
  set parts {}
  foreach segment $segments {
    lassign $segment instance inner inner_length
    lappend parts "$instance/$inner ($inner_length)"
    dict lappend slice_use "$instance/$inner" $index
  }

  # Compare the chain with the flow's stitch: its own flops in order, one
  # lock-up latch, then four consecutive chains of one slice
  set expected_flops [expr {[info exists flow_flops($index)] ? $flow_flops($index) : {}}]
  set instances [lsort -unique [lmap segment $segments {lindex $segment 0}]]
  set inner_chains [lmap segment $segments {lindex $segment 1}]
  set first_inner [lindex $inner_chains 0]
  set consecutive [expr {[llength $segments] == $slice_chains_per_chain && [llength $instances] == 1}]
  for {set part 0} {$consecutive && $part < [llength $inner_chains]} {incr part} {
    if {[lindex $inner_chains $part] != $first_inner + $part} {
      set consecutive 0
    }
  }
  set differences {}
  if {$problem eq "" && $from == $index} {
    if {$expected_flops eq {}} {
      lappend differences "the flow record has no flops for it"
    } elseif {$flops ne $expected_flops} {
      lappend differences "its [llength $flops] top flops differ from the [llength $expected_flops] that the flow stitched, in set or order"
    }
    if {[llength $latches] != 1} {
      lappend differences "[llength $latches] lock-up latches in the top, one expected"
    }
    if {$order ne "SLF"} {
      set names [dict create F "top flops" L "lock-up latch" S "slice chains"]
      set found [lmap kind [lreverse [split $order ""]] {dict get $names $kind}]
      lappend differences "parts in the order [join $found {, }] instead of top flops, lock-up latch, slice chains"
    }
    if {!$consecutive} {
      lappend differences "slice chains [join $parts {, }], $slice_chains_per_chain consecutive chains of one slice expected"
    }
  }

  if {$problem ne ""} {
    puts "trace: FAIL chain $index: $problem, after [llength $flops] top flops and [llength $segments] slice chains back from scan_out\[$index\]"
    incr faults
    set from 255
  } elseif {$from != $index} {
    puts "trace: FAIL chain $index: scan_out\[$index\] is fed from scan_in\[$from\] through $length flops"
    incr faults
  } elseif {[llength $differences]} {
    puts "trace: FAIL chain $index: [join $differences {; }]"
    incr faults
  } else {
    puts "trace: chain $index: $length flops, [llength $flops] in the top, lock-up latch [lindex $latches 0],\
      then [join $parts { }], output $polarity"
  }
  foreach flop $flops {
    dict incr on_chain $flop
  }
  puts $expect [format "%02x%02x%04x" $from $inverted $length]
  puts $listing [list chain $index $from $inverted $length [lindex $latches 0] $segments $flops]
}
close $expect
close $listing

# Tell whether a flop's clock pin is held by a tie cell
proc clock_tied {name} {
  set pins $::pins_of($name)
  if {![dict exists $pins CLK]} {
    return 0
  }
  set net [dict get $pins CLK]
  if {[regexp {^\d+'[bh]} $net]} {
    return 1
  }
  if {![info exists ::driver($net)]} {
    return 0
  }
  set source [lindex $::driver($net) 0]
  return [expr {[info exists ::cell_of($source)] && [string match TIE* [base_cell $::cell_of($source)]]}]
}

# Check that every top scan flop and every slice chain sits on exactly one chain
# A scan flop off the chains passes only as an unused spare, whose clock pin is tied. Once put to use
# it has a clock, and must then be on a chain.
set scan_flops 0
set off_chain {}
set spares {}
foreach name [array names cell_of] {
  if {[string match SDF* [base_cell $cell_of($name)]]} {
    incr scan_flops
    if {![dict exists $on_chain $name]} {
      if {[clock_tied $name]} {
        lappend spares $name
      } else {
        lappend off_chain $name
      }
    } elseif {[dict get $on_chain $name] > 1} {
      puts "trace: FAIL flop $name is on [dict get $on_chain $name] chains"
      incr faults
    }
  }
}
puts "trace: $scan_flops top scan flops, [expr {$scan_flops - [llength $off_chain] - [llength $spares]}] of them on the chains"
if {[llength $spares]} {
  puts "trace: [llength $spares] unused spare scan flops with a tied clock, for example [lrange [lsort $spares] 0 1]"
}
if {[llength $off_chain]} {
  puts "trace: FAIL [llength $off_chain] top scan flops on no chain, for example [lrange [lsort $off_chain] 0 4]"
  incr faults
}
set unused 0
foreach instance $slice_instances {
  for {set inner 0} {$inner < $slice_chain_count} {incr inner} {
    if {![dict exists $slice_use "$instance/$inner"]} {
      incr unused
    } elseif {[llength [dict get $slice_use "$instance/$inner"]] > 1} {
      puts "trace: FAIL $instance chain $inner is on chains [dict get $slice_use $instance/$inner]"
      incr faults
    }
  }
}
puts "trace: [expr {[llength $slice_instances] * $slice_chain_count - $unused}] of\
  [expr {[llength $slice_instances] * $slice_chain_count}] slice chains on the top's chains"
if {$unused} {
  puts "trace: FAIL $unused slice chains on no chain"
  incr faults
}

if {$faults} {
  puts "trace: FAIL, $faults faults"
  exit 1
}
puts "trace: PASS, $chain_count chains"
