# Top constraints, scan shift mode
set mode shift
source [file join [file dirname [info script]] fsr_top.sdc]
