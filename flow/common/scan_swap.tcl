# Scan flop swap

# Find the scan enable net
set scan_db [ord::get_db]
set scan_enable_term [$block findBTerm $scan_enable_port]
set scan_enable_net [$scan_enable_term getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block $scan_enable_port]
  $scan_enable_term connect $scan_enable_net
}

# Collect the flops of the scanned clocks
set scan_candidates {}
foreach clock [all_clocks] {
  if {[get_name $clock] in $scan_excluded_clocks} {
    continue
  }
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    lappend scan_candidates [sta::sta_to_db_inst $cell]
  }
}
set scan_candidates [lsort -unique $scan_candidates]

# Rebuild each plain flop as its scan twin of the same drive and threshold voltage
# The scan flops have two more pins than the plain ones, which the database refuses in a master swap,
# so each flop is destroyed and made again under its own name.
set swapped 0
set kept {}
foreach inst $scan_candidates {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regsub {^DFFHQN(x[0-9])_} $master_name {SDFH\1_} twin_name] == 0 &&
      [regsub {^DFFLQN(x[0-9])_} $master_name {SDFL\1_} twin_name] == 0} {
    lappend kept "$name ($master_name)"
    continue
  }
  set twin [$scan_db findMaster $twin_name]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan_swap: $swapped flops swapped to scan flops"
if {[llength $kept]} {
  puts "scan_swap: [llength $kept] registers have no scan twin:"
  foreach entry $kept {
    puts "  $entry"
  }
}
