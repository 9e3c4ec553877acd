foreach lef $::env(SCAN_LEFS) {
  read_lef $lef
}
read_def $::env(SCAN_DEF)

# taps, fill and decap carry no signal, so they stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {[llength $signals] == 0} {
      lappend physical [$master getName]
    }
  }
}

# A net that shares its name with an instance makes the Verilog illegal
# (one name space a module), so the net is renamed in this copy.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  if {[[ord::get_db_block] findInst [$net getName]] != "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "netlist: $renamed nets renamed apart from instances"

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
