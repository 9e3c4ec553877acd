source [file join [file dirname [info script]] spares.tcl]

spare_hold
source [file join [file dirname [info script]] .. place_report.tcl]
