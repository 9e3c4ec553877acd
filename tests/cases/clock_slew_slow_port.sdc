# functional constraints with 0.5 pF more on the clk port net, which puts the
# first trunk buffer's input over the clock transition limit;
# scripts/clock_slew.tcl must report it
source [file join [file dirname [file normalize [info script]]] .. .. constraints func.sdc]
set_load 0.5 [get_nets clk]
