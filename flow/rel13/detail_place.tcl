source [file join [file dirname [info script]] .. tie_padding.tcl]
source [file join [file dirname [info script]] spares.tcl]

spare_insert
