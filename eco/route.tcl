# changed nets routed in a scratch session, every other net held
# Each held net becomes special, its wires special wiring, so that the
# router takes them as fixed and moves none of them. Only the routed nets
# of this session are spliced into the ECO's layout.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set routed [dict create]
set names [open $::env(ECO_NETS)]
foreach name [split [string trim [read $names]] "\n"] {
  dict set routed $name 1
}
close $names

# held nets as special wiring
set held_nets {}
set shapes 0
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held_nets $net
}
puts "eco_route: [llength $held_nets] nets held, $shapes shapes as special wiring, [dict size $routed] nets to route"

# routing as the flow routes
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -guide_file $::env(ECO_GUIDES) -congestion_report_file $::env(ECO_CONGESTION)

# diodes that the router's repair would add are made in the next round's
# edit, in free sites, and the round ends there
proc wanted_diodes {margin} {
  global block
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  repair_antennas sky130_fd_sc_hd__diode_2 -diode_only -ratio_margin $margin
  set out [open $::env(ECO_DIODES) a]
  set count 0
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || [[$inst getMaster] isFiller]} {
      continue
    }
    set pin [$inst findITerm DIODE]
    if {$pin == "NULL" || [$pin getNet] == "NULL"} {
      error "repair added [$inst getName] ([[$inst getMaster] getName]), which is no connected diode"
    }
    set box [$inst getBBox]
    puts $out "[[$pin getNet] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    incr count
  }
  close $out
  return $count
}

# With ECO_GLOBAL_MARGIN set, the global routes are held to the antenna
# rule with that margin, as the flow's hook does, before detailed routing.
if {[info exists ::env(ECO_GLOBAL_MARGIN)] && [set diodes [wanted_diodes $::env(ECO_GLOBAL_MARGIN)]] > 0} {
  puts "eco_route: round $::env(ECO_ROUND), $diodes diodes wanted after global routing"
  exit 0
}

# the router must add no cell, since only wires leave this session
set cells [llength [$block getInsts]]
detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer met1 -top_routing_layer met4 -verbose 0
if {[llength [$block getInsts]] != $cells} {
  error "the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
set faults [llength [regexp -all -inline {violation type} [read [open $::env(ECO_DRC)]]]]
set antennas [check_antennas -report_file $::env(ECO_ANTENNAS)]
puts "eco_route: round $::env(ECO_ROUND), $faults routing faults, $antennas antenna violations after detailed routing"
if {$antennas > 0} {
  set diodes [wanted_diodes 30]
  puts "eco_route: round $::env(ECO_ROUND), $diodes diodes wanted after detailed routing"
  if {$diodes == 0} {
    error "antenna violations that no diode mends"
  }
  exit 0
}
if {$faults > 0} {
  error "the router left $faults faults"
}
puts "eco_route: clean"

# only the routed nets leave this session
foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
write_def $::env(ECO_ROUTED)
