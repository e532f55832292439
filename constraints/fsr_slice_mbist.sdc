# Slice constraints, memory BIST mode
set mode mbist
source [file join [file dirname [info script]] fsr_slice.sdc]
