# Read ASAP7 views by corner

# Read the technology, cell and macro LEFs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Name the corners of this session
# A session with one corner reads its libraries without a corner name, as a view writer needs.
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

# Read each corner's cell libraries, cells first because the first file sets the units
foreach corner $corners {
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  set corner_tag [dict get $corner_files $corner]
  foreach flavour $cell_flavours {
    foreach {group ending} $lib_groups {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_${corner_tag}_nldm_$ending
    }
  }

  # The macros have one typical view, which serves every corner and which the SDC derates
  foreach macro $macro_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}
