# Top constraints, functional mode
set mode func
source [file join [file dirname [info script]] fsr_top.sdc]
