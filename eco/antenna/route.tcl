# the listed nets routed again in a scratch session, off met4 but at their
# met4 pins
# Sign-off's antenna check gives a memory's met4 pin no credit for its
# driver's diffusion, so the met4 that such a net carries counts against the
# pin's gate alone. Every other net is held as special wiring, and met4 is
# blocked over the nets' area, but for a window around each macro pin, so
# that the runs go on met2 and met3. The blockages overlap held met4 wires,
# which the router reports, so only violations that touch a routed net
# count. The routed nets alone leave the session.
foreach name {ANTENNA_LEFS ANTENNA_DEF ANTENNA_NETS ANTENNA_GUIDES ANTENNA_DRC ANTENNA_ROUTED} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $::env(ANTENNA_NETS)]
set names [regexp -all -inline {\S+} [read $handle]]
close $handle
if {![llength $names]} {
  error "no net in $::env(ANTENNA_NETS)"
}
foreach name $names {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# every other net as special wiring
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $names} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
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
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
}
puts "antenna_route: [llength $held_nets] nets held, [llength $names] to route"

# met4 blocked in rows of 2 um over the nets' area plus 60 um, but within
# 5 um of a macro's pin
set met4 [[[ord::get_db] getTech] findLayer met4]
set window [expr {5 * $dbu}]
set points {}
set holes {}
foreach name $names {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      set pin [$iterm getBBox]
      lappend holes [list [expr {[$pin xMin] - $window}] [expr {[$pin yMin] - $window}] \
        [expr {[$pin xMax] + $window}] [expr {[$pin yMax] + $window}]]
    }
  }
}
set die [$block getDieArea]
set margin [expr {60 * $dbu}]
set x0 [expr {max([$die xMin], [tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]] - $margin)}]
set y0 [expr {max([$die yMin], [tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]] - $margin)}]
set x1 [expr {min([$die xMax], [tcl::mathfunc::max {*}[lmap p $points {lindex $p 2}]] + $margin)}]
set y1 [expr {min([$die yMax], [tcl::mathfunc::max {*}[lmap p $points {lindex $p 3}]] + $margin)}]
set row [expr {2 * $dbu}]
set blocks 0
for {set y $y0} {$y < $y1} {incr y $row} {
  set top [expr {min($y + $row, $y1)}]
  set cuts {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hy1 > $y && $hy0 < $top} {
      lappend cuts [list $hx0 $hx1]
    }
  }
  set from $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $from} {
      odb::dbObstruction_create $block $met4 $from $y $cx0 $top
      incr blocks
    }
    set from [expr {max($from, $cx1)}]
  }
  if {$from < $x1} {
    odb::dbObstruction_create $block $met4 $from $y $x1 $top
    incr blocks
  }
}
puts "antenna_route: met4 blocked in [format %.0f [expr {($x1 - $x0) / $dbu}]] x\
  [format %.0f [expr {($y1 - $y0) / $dbu}]] um by $blocks blockages, [llength $holes] pin windows"

set_routing_layers -signal met1-met4
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
global_route -guide_file $::env(ANTENNA_GUIDES)

set cells [llength [$block getInsts]]
detailed_route -output_drc $::env(ANTENNA_DRC) -bottom_routing_layer met1 -top_routing_layer met4 \
  -first_nets $names -verbose 0
if {[llength [$block getInsts]] != $cells} {
  error "the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
set handle [open $::env(ANTENNA_DRC)]
set text [read $handle]
close $handle
set plain_names [lmap name $names {string map {\\ {}} $name}]
set faults 0
set others 0
foreach entry [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
  if {![regexp {srcs:([^\n]*)} $entry -> sources]} {
    error "cannot read a violation of $::env(ANTENNA_DRC): [string range $entry 0 200]"
  }
  set touched 0
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[string match net:* $source] && [string map {\\ {}} [string range $source 4 end]] in $plain_names} {
      set touched 1
    }
  }
  if {$touched} {
    incr faults
  } else {
    incr others
  }
}
puts "antenna_route: $faults violations on the routed nets, $others between the blockages and held wires"
if {$faults} {
  error "the router left $faults violations on the routed nets"
}

# the met4 that each routed net carries
foreach name $names {
  set length 0
  $iterator begin [[$block findNet $name] getWire]
  while {[$iterator next $shape]} {
    if {![$shape isVia] && [$shape getTechLayer] == $met4} {
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  puts "antenna_route: $name routed, [format %.1f [expr {double($length) / $dbu}]] um of met4"
}

foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
write_def $::env(ANTENNA_ROUTED)
