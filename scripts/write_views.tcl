# hand-off views of the routed block at one corner; the corner-free views
# (LEF, netlist) are written with the typical corner

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

set corners {
  ss_100C_1v60 {max slow}
  tt_025C_1v80 {nom typical}
  ff_n40C_1v95 {min fast}
}
set corner [required VIEW_CORNER]
if {![dict exists $corners $corner]} {
  error "$corner is not a sign-off corner"
}
lassign [dict get $corners $corner] rc role
set out [required VIEW_DIR]
file mkdir $out

set kit [file join [required PDK_ROOT] sky130A]
foreach lef [required VIEW_LEFS] {
  read_lef [readable $lef]
}
read_liberty [readable $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach liberty [required VIEW_MACRO_LIBS] {
  read_liberty [readable $liberty]
}
read_def [readable [required VIEW_DEF]]

# parasitics
source [file join [file dirname [info script]] kit_cuts.tcl]
use_kit_cut_resistance $kit
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [readable $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre]
write_spef $out/eolienne_ndc.$corner.spef
read_spef $out/eolienne_ndc.$corner.spef

# functional constraints without the boundary's driving cells, which would
# otherwise be counted into every arc of the timing model
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
set source [open [readable [required VIEW_SDC]]]
set text [read $source]
close $source
set plain [open $out/model_$corner.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $plain $line
  }
}
close $plain
read_sdc $out/model_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name eolienne_ndc_$corner $out/eolienne_ndc.$corner.lib

if {$role eq "typical"} {
  write_abstract_lef $out/eolienne_ndc.lef
  write_verilog $out/eolienne_ndc.v
}
