# Top views by corner

# Read the technology, cell and slice LEFs
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}

# Name the corners of this session
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Read each corner's cells, then the slice view written for that corner
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set corner_tag [dict get $corner_files $corner]
  foreach flavour $cell_flavours {
    foreach {group ending} $lib_groups {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$ending
    }
  }
  read_liberty {*}$corner_option $::env(SLICE_VIEWS)/fsr_slice_$corner.lib
}
