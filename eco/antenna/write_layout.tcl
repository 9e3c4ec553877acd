# the spliced layout as the flow's routed database
# A layout read from DEF has lost the grid's global connection rules, so
# the cells added after the grid (the tree's and repair's buffers, the
# spares) would end with their supply pins on no net. The rules of
# flow/pdn.tcl are given again and applied.
foreach name {ECO_LEFS ECO_DEF ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are on no net"
}
puts "antenna_layout: every supply pin on its net"
write_db $::env(ECO_OUT)
