# Top functional ECO on the routed layout

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_back_end.tcl
source $::env(FLOW_DIR)/settings_eco.tcl
set corners $repair_corners
source $::env(FLOW_DIR)/corners.tcl
set repair_input_hold 1

read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/tree_constraints.tcl
source $platform/setRC.tcl
apply_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $route_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Find an instance by its netlist name, whose brackets the database may keep escaped
proc find_instance {name} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    set instance [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$instance eq "NULL"} {
    error "eco: no instance $name"
  }
  return $instance
}

# Net on a pin, made if the pin has none
proc pin_net {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $pin on [$instance getName]"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "$::eco_prefix[$instance getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc new_instance {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  return [odb::dbInst_create $::block $master $name]
}

# Record the start cells and take the fillers out
# Fillers that no new cell overlaps are put back under their own names and places below.
set start_status {}
set removed_fillers {}
set filler_pattern [join $filler_masters |]
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[regexp "^($filler_pattern)\$" $master]} {
    lassign [$instance getLocation] x y
    lappend removed_fillers [list [$instance getName] $master $x $y [$instance getOrient]]
    odb::dbInst_destroy $instance
  } else {
    dict set start_status [$instance getName] [$instance getPlacementStatus]
    set start_held([$instance getName]) [$instance isDoNotTouch]
  }
}
puts "eco: [dict size $start_status] start cells, [llength $removed_fillers] fillers taken out"
foreach net [$block getNets] {
  set start_nets([$net getName]) [$net isDoNotTouch]
}

global_route -start_incremental

# Read the patch
source $::env(ECO_PATCH)
set touched_nets {}

# Make the patch's cells and nets
set patch_instances {}
foreach cell $patch_cells {
  lassign $cell name master
  lappend patch_instances [new_instance $master $name]
}
set nets {}
foreach net_entry $patch_nets {
  set name [lindex $net_entry 0]
  dict set nets $name [odb::dbNet_create $block $name]
}

# Join the patch to the registers and ports that it reads
foreach leaf $patch_leaves {
  lassign $leaf name kind reference pin
  if {$kind eq "port"} {
    set bterm [$block findBTerm $reference]
    if {$bterm eq "NULL"} {
      error "eco: no port $reference"
    }
    set net [$bterm getNet]

    # Read an input behind its port buffer, as the rest of the layout does
    foreach iterm [$net getITerms] {
      if {[regexp {^BUFx} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set net [$output getNet]
          }
        }
        break
      }
    }
  } else {
    set net [pin_net [find_instance $reference] $pin]
  }
  dict set nets $name $net
  lappend touched_nets $net
}
foreach connection $patch_pins {
  lassign $connection cell pin net
  [[find_instance $cell] findITerm $pin] connect [dict get $nets $net]
}

# Move the changed registers' data pins onto the patch
set old_nets {}
foreach endpoint $patch_endpoints {
  lassign $endpoint name pin net
  set iterm [[find_instance $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
    $iterm disconnect
  }
  $iterm connect [dict get $nets $net]
  lappend touched_nets [dict get $nets $net]
}
puts "eco: [llength $patch_cells] patch cells, [llength $patch_endpoints] register pins moved"

# Hold the revision ties, which the next revision reconnects
foreach instance $patch_instances {
  if {[string match $revision_cells [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}

# List the old logic that no longer reaches a load
# It stays placed on its input nets, and its outputs are left open.
set dead_cells {}
lappend touched_nets {*}$old_nets
set pending $old_nets
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads 0
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || [lsearch -exact $dead_cells $driver] >= 0} {
    continue
  }
  set live 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set other [$iterm getNet]
      if {[llength [$other getITerms]] > 1 || [llength [$other getBTerms]]} {
        set live 1
      }
    }
  }
  if {$live || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  lappend dead_cells $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
}
set dead_report [open $reports/eco_dead_cells.txt w]
foreach cell $dead_cells {
  puts $dead_report "[$cell getName] [[$cell getMaster] getName]"
}
close $dead_report
puts "eco: [llength $dead_cells] old cells left without a load (eco_dead_cells.txt)"

# Start the patch's cells at the middle of what they connect to
proc neighbour_centre {instance placed} {
  set xs {}
  set ys {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $instance && ([dict exists $placed [$neighbour getName]]
          || [dict exists $::start_status [$neighbour getName]])} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach instance $patch_instances {
    if {[dict exists $placed [$instance getName]]} {
      continue
    }
    set centre [neighbour_centre $instance $placed]
    if {[llength $centre]} {
      $instance setLocation {*}$centre
      $instance setPlacementStatus PLACED
      dict set placed [$instance getName] 1
    }
  }
}

# Give the drivers of long patch nets the next stronger size
# The nets behind a revision tie carry a constant, which repair passes over, while sign-off still
# holds their slew to the limit. A revision bit runs from the configuration registers to the TAP.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set units [$::block getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units)}]
}
set upsized 0
foreach instance $patch_instances {
  if {![regexp {^(.*)x(\d+)(_ASAP7_75t_\w+)$} [[$instance getMaster] getName] -> stem size ending]} {
    continue
  }
  foreach iterm [$instance getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [net_span [$iterm getNet]] <= $eco_upsize_length} {
      continue
    }
    for {set next [expr {$size + 1}]} {$next <= $size + 3} {incr next} {
      set stronger [$db findMaster ${stem}x$next$ending]
      if {$stronger ne "NULL"} {
        $instance swapMaster $stronger
        incr upsized
        break
      }
    }
  }
}
puts "eco: $upsized patch cells on nets over $eco_upsize_length um upsized"

# Add the spare groups
source $::env(FLOW_DIR)/spares.tcl

# Repair slew and load on the patch's own nets
# Every start cell and net is held, so that repair reaches only the new logic: a patch net can run
# across the spine, from the configuration registers to the TAP.
foreach instance [$block getInsts] {
  if {[dict exists $start_status [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[info exists start_nets([$net getName])]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach net [$block getNets] {
  if {[info exists start_nets([$net getName])]} {
    $net setDoNotTouch $start_nets([$net getName])
  }
}
foreach instance [$block getInsts] {
  if {[dict exists $start_status [$instance getName]]} {
    $instance setDoNotTouch $start_held([$instance getName])
  }
}

# Name repair's cells and nets as the ECO's own
set new_instances {}
foreach instance [$block getInsts] {
  if {![dict exists $start_status [$instance getName]]} {
    if {![string match $eco_prefix* [$instance getName]] && ![string match $revision_cells [$instance getName]]} {
      $instance rename $eco_prefix[$instance getName]
    }
    lappend new_instances $instance
  }
}
foreach net [$block getNets] {
  if {![string match $eco_prefix* [$net getName]] && ![info exists start_nets([$net getName])]} {
    $net rename $eco_prefix[$net getName]
    lappend touched_nets $net
  }
}
puts "eco: [llength $new_instances] new cells after repair"

# Place the new cells with every start cell held
foreach name [dict keys $start_status] {
  set instance [$block findInst $name]
  if {[$instance isPlaced]} {
    $instance setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $eco_max_displacement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}

# Put back the fillers that no new cell overlaps
set new_boxes {}
foreach instance $new_instances {
  set box [$instance getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set restored 0
set dropped_fillers {}
foreach filler $removed_fillers {
  lassign $filler name master_name x y orient
  set master [$db findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set overlap 0
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
      set overlap 1
      break
    }
  }
  if {$overlap} {
    lappend dropped_fillers $name
    continue
  }
  set instance [odb::dbInst_create $block $master $name]
  $instance setOrient $orient
  $instance setLocation $x $y
  $instance setPlacementStatus PLACED
  incr restored
}
set filler_report [open $reports/eco_removed_fillers.txt w]
puts $filler_report [join $dropped_fillers \n]
close $filler_report
puts "eco: $restored fillers put back, [llength $dropped_fillers] removed under new cells"

# Fill the gaps before routing, so that the router keeps clear of the decap cells' M1
filler_placement -prefix ${eco_prefix}FILLER_ $filler_masters

# Route the changed nets again
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $reports/eco_global_route_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -droute_end_iter $route_iterations -or_seed $route_seed -verbose 1

# Connect the supplies and check
global_connect
check_placement -verbose
drt::check_drc -output_file $reports/eco_final_drc.rpt
set drc_report [open $reports/eco_final_drc.rpt]
set route_violations [regexp -all {violation type} [read $drc_report]]
close $drc_report
puts "eco: $route_violations router violations"

# Write the layout, its netlist and its parasitics
write_db $::env(RESULTS_DIR)/7_final.odb
write_def $::env(RESULTS_DIR)/7_final.def
set physical_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells [lsort -unique $physical_masters] $::env(RESULTS_DIR)/7_final.v
puts "eco: wrote $::env(RESULTS_DIR)/7_final.odb, .def and .v"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $::env(RESULTS_DIR)/7_final.spef
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_final.spef
}
source $::env(FLOW_DIR)/tree_constraints.tcl
set stage eco_final
source $::env(FLOW_DIR)/stage_report.tcl
