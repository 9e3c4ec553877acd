source [file join [file dirname [info script]] spares.tcl]

spare_blockages
