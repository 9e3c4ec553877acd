# the ECO's nets routed on met1 to met3 in a scratch session
# Every other net is held as special wiring. A net that gains pins keeps its
# released wires, which the router loads as they are, and the router adds
# the way to the new pins. The nets that the cut had to clear off a reused
# pin are routed again whole in a second session, since the router may move
# the wires of one net it routes to make way for another. The global routes
# lie on met1 to met3 alone. The detailed router works up to met4, since it
# routes anew any net with wire above its top layer; the routed nets keep to
# their guides' layers, and via3 is blocked around the routed pins (run
# h01). The splice refuses any new shape above met3 and any released shape
# lost.
foreach name {HOLD_LEFS HOLD_DEF HOLD_NETS HOLD_GAINS HOLD_GUIDES HOLD_CONGESTION HOLD_DRC HOLD_ANTENNAS HOLD_ROUTED} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]

set routed [dict create]
set rewired {}
set handle [open $::env(HOLD_NETS)]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign [regexp -all -inline {\S+} $line] kind name
  switch $kind {
    new {
      dict set routed $name new
    }
    rewire {
      dict set routed $name rewire
      lappend rewired $name
    }
    gain {
      dict set routed $name gain
    }
    default {
      error "unknown kind $kind in $::env(HOLD_NETS)"
    }
  }
}
close $handle

# the pins each net gains
set gained_pins {}
set handle [open $::env(HOLD_GAINS)]
foreach line [split [string trim [read $handle]] "\n"] {
  foreach pin [lrange [regexp -all -inline {\S+} $line] 1 end] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst == "NULL"} {
      error "no cell for $pin"
    }
    lappend gained_pins [$inst findITerm [string range $pin [expr {$split + 1}] end]]
  }
}
close $handle

# nets that a later session routes again whole lose their cut wiring now,
# so that it shuts in no pin of this session
set later {}
if {[info exists ::env(HOLD_LATER)]} {
  set handle [open $::env(HOLD_LATER)]
  set later [lmap line [split [string trim [read $handle]] "\n"] {lindex [regexp -all -inline {\S+} $line] 1}]
  close $handle
}
foreach name $later {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# nets routed again from nothing
foreach name $rewired {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# a net's wires as special wiring of its own
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc hold_wires {net} {
  global iterator shape
  set count 0
  set wire [$net getWire]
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
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# held nets as special wiring
set held_nets {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    incr shapes [hold_wires $net]
  }
  $net setSpecial
  lappend held_nets $net
}
puts "hold_route: [llength $held_nets] nets held, $shapes shapes as special wiring, [dict size $routed] nets to route"

# met4 and above keep their masks
# no new via3: the router would climb to a net's met4 where that is
# nearest, so via3 is blocked around the routed pins, in rows of 2 um,
# everywhere but beside the via3 already there
set tech [[ord::get_db] getTech]
set via3 [$tech findLayer via3]
set met3 [$tech findLayer met3]
set points {}
dict for {name kind} $routed {
  foreach iterm [[$block findNet $name] getITerms] {
    if {$kind ne "gain" || [lsearch -exact $gained_pins $iterm] >= 0} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set margin 60000
set x0 [expr {[tcl::mathfunc::min {*}[lmap p $points {lindex $p 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap p $points {lindex $p 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap p $points {lindex $p 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap p $points {lindex $p 3}]] + $margin}]
proc from_met3 {tech_via block_via} {
  global met3
  set via [expr {$tech_via != "NULL" ? $tech_via : $block_via}]
  return [expr {$via != "NULL" && [$via getBottomLayer] == $met3}]
}
set holes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] && [from_met3 [$sbox getTechVia] [$sbox getBlockVia]]} {
        lappend holes [list [expr {[$sbox xMin] - 1000}] [expr {[$sbox yMin] - 1000}] \
          [expr {[$sbox xMax] + 1000}] [expr {[$sbox yMax] + 1000}]]
      }
    }
  }
  if {[set wire [$net getWire]] != "NULL"} {
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] && [from_met3 [$shape getTechVia] [$shape getVia]]} {
        lappend holes [list [expr {[$shape xMin] - 1000}] [expr {[$shape yMin] - 1000}] \
          [expr {[$shape xMax] + 1000}] [expr {[$shape yMax] + 1000}]]
      }
    }
  }
}
set blocks 0
for {set y $y0} {$y < $y1} {incr y 2000} {
  set top [expr {$y + 2000}]
  set cuts {}
  foreach hole $holes {
    lassign $hole hx0 hy0 hx1 hy1
    if {$hy1 > $y && $hy0 < $top && $hx1 > $x0 && $hx0 < $x1} {
      lappend cuts [list $hx0 $hx1]
    }
  }
  set from $x0
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut cx0 cx1
    if {$cx0 > $from} {
      odb::dbObstruction_create $block $via3 $from $y $cx0 $top
      incr blocks
    }
    set from [expr {max($from, $cx1)}]
  }
  if {$from < $x1} {
    odb::dbObstruction_create $block $via3 $from $y $x1 $top
    incr blocks
  }
}
puts "hold_route: via3 blocked in [expr {($x1 - $x0) / 1000}] x [expr {($y1 - $y0) / 1000}] um by $blocks blockages"

set_routing_layers -signal met1-met3 -clock met1-met3
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
global_route -guide_file $::env(HOLD_GUIDES) -congestion_report_file $::env(HOLD_CONGESTION)

set cells [llength [$block getInsts]]
set top [expr {[info exists ::env(HOLD_TOP)] ? $::env(HOLD_TOP) : "met4"}]
detailed_route -output_drc $::env(HOLD_DRC) -bottom_routing_layer met1 -top_routing_layer $top \
  -first_nets [dict keys $routed] -verbose 0
if {[llength [$block getInsts]] != $cells} {
  error "the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
set handle [open $::env(HOLD_DRC)]
set text [read $handle]
close $handle
# violations on nets that a later session routes again whole are theirs
set faults 0
set deferred 0
set shut {}
set dbu [$block getDbUnitsPerMicron]
set spares [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? $inst : [continue]}}]
foreach entry [lrange [split [string map [list "violation type" \x01] $text] \x01] 1 end] {
  if {![regexp {srcs:([^\n]*)} $entry -> sources]
      || ![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $entry -> vx0 vy0 vx1 vy1]} {
    error "cannot read a violation of $::env(HOLD_DRC): [string range $entry 0 200]"
  }
  # spares under a violation, for the next round to set aside
  set ax0 [expr {int($vx0 * $dbu) - 1000}]
  set ay0 [expr {int($vy0 * $dbu) - 1000}]
  set ax1 [expr {int($vx1 * $dbu) + 1000}]
  set ay1 [expr {int($vy1 * $dbu) + 1000}]
  foreach inst $spares {
    set box [$inst getBBox]
    if {[$box xMin] < $ax1 && [$box xMax] > $ax0 && [$box yMin] < $ay1 && [$box yMax] > $ay0} {
      lappend shut [$inst getName]
    }
  }
  set nets [lmap source [regexp -all -inline {\S+} $sources] {
    expr {[string match net:* $source] ? [string range $source 4 end] : "-"}
  }]
  if {[llength $nets] && [llength [lmap net $nets {expr {$net in $later ? [continue] : $net}}]] == 0} {
    incr deferred
  } else {
    incr faults
  }
}
if {$deferred} {
  puts "hold_route: $deferred violations on nets that the next session routes again"
}
set antennas [check_antennas -report_file $::env(HOLD_ANTENNAS)]
puts "hold_route: $faults routing faults, $antennas antenna violations after detailed routing"
if {$faults > 0 && [info exists ::env(HOLD_SHUT)]} {
  set handle [open $::env(HOLD_SHUT) a]
  foreach name [lsort -unique $shut] {
    puts $handle $name
  }
  close $handle
  puts "hold_route: spares under the violations: [lsort -unique $shut]"
}
if {$faults > 0 || $antennas > 0} {
  error "the router left $faults faults and $antennas antenna violations"
}

puts "hold_route: clean"

# only the routed nets leave this session, with their pins back
foreach net $held_nets {
  odb::dbNet_destroySWires $net
  $net clearSpecial
}
dict for {name kind} $routed {
  odb::dbNet_destroySWires [$block findNet $name]
}
write_def $::env(HOLD_ROUTED)
