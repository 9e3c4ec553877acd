# the flow reads a copy of this file, so the functional constraints are looked
# for beside the original as well
set body [file join [file dirname [file normalize [info script]]] func.sdc]
if {![file exists $body] && [info exists ::env(SDC_FILE)]} {
    set body [file join [file dirname [file normalize $::env(SDC_FILE)]] func.sdc]
}

# scan_en stays free, so that hold is repaired on the chains too
set ::SCAN_EN_FREE 1
source $body
