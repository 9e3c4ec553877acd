read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

# physical cells
# taps, fill and decaps have supply pins alone and no function
foreach inst [$block getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(FLOW_NETLIST)

# functional copy without the scan outputs
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(FLOW_FUNCTIONAL_NETLIST)
