# Read ASAP7 views

# Read the technology, cell and macro LEFs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $cell_flavours {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
source [file join [file dirname [file normalize [info script]]] cut_resistance.tcl]

# Read the slow corner Liberty, cells first because the first file sets the units
foreach flavour $cell_flavours {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}VT_SS_nldm_*] {
      read_liberty $file
    }
  }
}

# The macros have a typical view only, and the SDC derates them
foreach macro $macro_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}
