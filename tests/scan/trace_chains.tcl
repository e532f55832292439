#!/usr/bin/env tclsh
# Scan chain trace

if {[llength $argv] < 5} {
  puts stderr "usage: trace_chains.tcl NETLIST TOP CHAINS OUT_DIR MODEL_FILE..."
  exit 2
}
lassign $argv netlist top chain_count out_dir
set model_files [lrange $argv 4 end]

# Strip the flavour suffix, which the models do not distinguish
proc base_cell {cell} {
  regsub {_ASAP7_75t_[A-Z]+$} $cell {} cell
  return $cell
}

# Drop the escape of an identifier
proc plain {name} {
  set name [string trim $name]
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  return $name
}

# Read a source without its comments
proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  return $text
}

# Split a source into its modules, as a list of name and body
proc modules_of {text} {
  set result {}
  foreach chunk [split [string map {endmodule \x01} $text] \x01] {
    if {[regexp -indices {\mmodule\s+(\w+)} $chunk -> range]} {
      lappend result [string range $chunk {*}$range] [string range $chunk [lindex $range 1]+1 end]
    }
  }
  return $result
}

# Learn the output pins of every cell and macro model
foreach file $model_files {
  foreach {name body} [modules_of [read_text $file]] {
    set direction ""
    set outputs {}
    foreach token [regexp -all -inline {\[[^\]]*\]|\w+|[;,()]} $body] {
      switch -- $token {
        input - inout { set direction in }
        output { set direction out }
        ";" { set direction "" }
        "," - "(" - ")" - reg - wire - logic - signed {}
        default {
          if {$direction eq "out" && [string index $token 0] ne "\["} {
            lappend outputs $token
          }
        }
      }
    }
    set cell_outputs([base_cell $name]) $outputs
  }
}
puts "trace: [array size cell_outputs] cell and macro models read"

# Read the netlist's statements
set netlist_modules [modules_of [read_text $netlist]]
if {![dict exists $netlist_modules $top]} {
  puts "trace: FAIL, module $top not found in $netlist"
  exit 1
}
set body [dict get $netlist_modules $top]
set instance_count 0
foreach statement [split $body ";"] {
  set statement [string trim $statement]
  if {$statement eq ""} {
    continue
  }
  set keyword [lindex [split $statement " \t\n"] 0]
  switch -- $keyword {
    input - output - inout {
      if {![regexp {^\w+\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.*)$} $statement -> msb lsb names]} {
        continue
      }
      foreach name [split $names ","] {
        set name [plain $name]
        set bits [list $name]
        if {$msb ne ""} {
          set bits {}
          for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend bits "$name\[$bit\]"
          }
        }
        foreach bit $bits {
          if {$keyword eq "input"} {
            set driver($bit) [list port $bit]
          }
        }
      }
    }
    assign {
      if {[regexp {^assign\s+(.*?)\s*=\s*(.*)$} $statement -> left right]} {
        set driver([plain $left]) [list assign [plain $right]]
      }
    }
    wire - reg - module - endmodule {}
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
      set pins {}
      foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} $connections] {
        set net [plain $net]
        dict set pins $pin $net
        if {$pin in $cell_outputs($base)} {
          set driver($net) [list $name $pin]
        }
      }
      set pins_of($name) $pins
      incr instance_count
    }
  }
}
puts "trace: $instance_count instances in $top"

# Follow one chain back from its scan output, through buffers, inverters, the
# lock-up latch and the SI pins of the scan flops, to the port that feeds it
proc trace_chain {index} {
  global driver cell_of pins_of
  set net "scan_out\[$index\]"
  set flops {}
  set latches {}
  set inverted 0
  set visited {}
  while 1 {
    if {[dict exists $visited $net]} {
      return [list loop $flops $latches $inverted "loop at net $net"]
    }
    dict set visited $net 1
    if {![info exists driver($net)]} {
      if {[regexp {^\d+'[bh]} $net]} {
        return [list cut $flops $latches $inverted "tied to $net"]
      }
      return [list cut $flops $latches $inverted "net $net has no driver"]
    }
    lassign $driver($net) source pin
    if {$source eq "port"} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> from]} {
        return [list $from $flops $latches $inverted ""]
      }
      return [list cut $flops $latches $inverted "reaches port $pin"]
    }
    if {$source eq "assign"} {
      set net $pin
      continue
    }
    set base [base_cell $cell_of($source)]
    set pins $pins_of($source)
    if {[string match SDF* $base] && $pin eq "QN"} {
      lappend flops $source
      set inverted [expr {!$inverted}]
      set input SI
    } elseif {[regexp {^D[HL]L} $base] && $pin eq "Q"} {
      lappend latches $source
      set input D
    } elseif {[regexp {^(BUF|HB)} $base]} {
      set input A
    } elseif {[regexp {^(INV|CKINV)} $base]} {
      set inverted [expr {!$inverted}]
      set input A
    } else {
      return [list cut $flops $latches $inverted "net $net driven by $cell_of($source) $source/$pin"]
    }
    if {![dict exists $pins $input] || [dict get $pins $input] eq ""} {
      return [list cut $flops $latches $inverted "pin $input of $source is open"]
    }
    set net [dict get $pins $input]
  }
}

# Trace every chain and write what the bench expects of it
file mkdir $out_dir
set expect [open $out_dir/chains.hex w]
set listing [open $out_dir/chains.txt w]
set faults 0
set on_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  lassign [trace_chain $index] from flops latches inverted problem
  set flops [lreverse $flops]
  set length [llength $flops]
  set polarity [expr {$inverted ? "inverted" : "not inverted"}]
  if {$problem ne ""} {
    puts "trace: FAIL chain $index: $problem, after $length flops back from scan_out\[$index\]"
    incr faults
    set from 255
  } elseif {$from != $index} {
    puts "trace: FAIL chain $index: scan_out\[$index\] is fed from scan_in\[$from\] through $length flops"
    incr faults
  } elseif {[llength $latches] != 1} {
    puts "trace: FAIL chain $index: [llength $latches] lock-up latches, one expected"
    incr faults
  } else {
    puts "trace: chain $index: $length flops, lock-up latch [lindex $latches 0], output $polarity"
  }
  foreach cell [concat $flops $latches] {
    dict incr on_chain $cell
  }
  puts $expect [format "%02x%02x%04x" $from $inverted $length]
  puts $listing [list chain $index $from $inverted $length $latches $flops]
}
close $expect
close $listing

# Check that every scan flop sits on exactly one chain
set scan_flops 0
set other_flops [dict create]
set off_chain {}
foreach name [array names cell_of] {
  set base [base_cell $cell_of($name)]
  if {[string match SDF* $base]} {
    incr scan_flops
    if {![dict exists $on_chain $name]} {
      lappend off_chain $name
    } elseif {[dict get $on_chain $name] > 1} {
      puts "trace: FAIL flop $name is on [dict get $on_chain $name] chains"
      incr faults
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $base] && ![dict exists $on_chain $name]} {
    dict incr other_flops $base
  }
}
puts "trace: $scan_flops scan flops, [expr {$scan_flops - [llength $off_chain]}] of them on the chains"
if {[llength $off_chain]} {
  puts "trace: FAIL [llength $off_chain] scan flops on no chain, for example [lrange [lsort $off_chain] 0 4]"
  incr faults
}
dict for {base count} $other_flops {
  puts "trace: $count $base outside the chains"
}

if {$faults} {
  puts "trace: FAIL, $faults faults"
  exit 1
}
puts "trace: PASS, $chain_count chains"
