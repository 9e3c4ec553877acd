# metal-only ECO on release 1.3's routed block
# The mapped cone and the new registers take free spares; only connections
# change. The layout is written with every released wire, and the pins that
# leave a net are listed with their shapes, so that only the branch to each
# is cut.
foreach name {HOLD_START HOLD_MAP HOLD_OUT_DEF HOLD_CUTS HOLD_NETS HOLD_GAINS HOLD_REPORT HOLD_CHAINS HOLD_CELLS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
read_db $::env(HOLD_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(HOLD_REPORT) w]

proc note {text} {
  global report
  puts "hold_edit: $text"
  puts $report $text
}

source [file join $::env(HOLD_MAP) cone.tcl]
source [file join $::env(HOLD_MAP) gates.tcl]

# netlist helpers
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\d)_\d+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the net and its copies through buffers
proc copies_of {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer $inst]} {
        continue
      }
      set next [output_net $inst]
      if {$next != "NULL" && [lsearch -exact $found $next] < 0} {
        lappend found $next
        lappend queue $next
      }
    }
  }
  return $found
}

# the copy with a pin nearest to a place
proc nearest_copy {net place} {
  set best $net
  set best_distance inf
  foreach copy [copies_of $net] {
    foreach iterm [$copy getITerms] {
      set d [distance [location_of [$iterm getInst]] $place]
      if {$d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
  }
  return $best
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    error "$name is not in the block"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL" || [$iterm getNet] == "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

# spares by group
set spares [dict create]
set group_place [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_(.+)_(\d+)$} [$inst getName] -> group kind index]} {
    continue
  }
  dict lappend spares $group [list $kind $inst]
}
if {![dict size $spares]} {
  error "the block holds no spares"
}
set tie_nets [dict create]
dict for {group members} $spares {
  set sx 0
  set sy 0
  foreach member $members {
    lassign $member kind inst
    lassign [location_of $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
    if {[string match conb_* $kind]} {
      set lo [$inst findITerm LO]
      if {[$lo getNet] != "NULL"} {
        dict set tie_nets $group [$lo getNet]
      }
    }
  }
  dict set group_place $group [list [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}

proc is_free {inst group} {
  global tie_nets
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [set net [$iterm getNet]] == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![dict exists $tie_nets $group] || $net != [dict get $tie_nets $group]} {
      return 0
    }
  }
  return 1
}

# spares that an earlier round's router could not reach are set aside
set taken {}
if {[info exists ::env(HOLD_AVOID)] && [file exists $::env(HOLD_AVOID)]} {
  set handle [open $::env(HOLD_AVOID)]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne "" && [set inst [$block findInst $name]] != "NULL"} {
      lappend taken $inst
      note "spare $name set aside"
    }
  }
  close $handle
}
proc take_spare {kind groups} {
  global spares taken
  foreach group $groups {
    foreach member [dict get $spares $group] {
      lassign $member member_kind inst
      if {$member_kind eq $kind && [lsearch -exact $taken $inst] < 0 && [is_free $inst $group]} {
        lappend taken $inst
        $inst setDoNotTouch 0
        return [list $group $inst]
      }
    }
  }
  error "no free spare of kind $kind"
}

proc groups_by_distance {place} {
  global group_place
  set ranked {}
  dict for {group centre} $group_place {
    lappend ranked [list [distance $centre $place] $group]
  }
  return [lmap item [lsort -real -index 0 $ranked] {lindex $item 1}]
}

# fixed pins of the cone
set fixed {}
dict for {signal input} [dict get $cone inputs] {
  if {[dict get $input kind] eq "leaf"} {
    lappend fixed [location_of [find_inst [dict get $input inst]]]
  }
}
set new_registers [lmap entry [dict get $cone new_registers] {dict get $entry name}]
foreach output [dict get $cone outputs] {
  if {[lsearch -exact $new_registers [dict get $output cell]] < 0} {
    lappend fixed [location_of [find_inst [dict get $output cell]]]
  }
}
dict for {key mates} [dict get $cone siblings] {
  lappend fixed [location_of [find_inst [lindex $mates 0]]]
}
set sx 0
set sy 0
foreach place $fixed {
  set sx [expr {$sx + [lindex $place 0]}]
  set sy [expr {$sy + [lindex $place 1]}]
}
set centre [list [expr {$sx / [llength $fixed]}] [expr {$sy / [llength $fixed]}]]
set ranked [groups_by_distance $centre]
note "cone centre ([format %.1f [expr {[lindex $centre 0] / double($dbu)}]], [format %.1f [expr {[lindex $centre 1] / double($dbu)}]]) um, nearest group [lindex $ranked 0]"

# new registers on spare flops beside their clock mates
set register_spare [dict create]
set used_report {}
foreach entry [dict get $cone new_registers] {
  set name [dict get $entry name]
  set mate [find_inst [lindex [dict get [dict get $cone siblings] $name/[dict get $entry clock]] 0]]
  lassign [take_spare sdfrtp_1 [groups_by_distance [location_of $mate]]] group inst
  dict set register_spare $name $inst
  lappend used_report [list $inst $group $name]
}
set gate_spare [dict create]
foreach gate [dict get $mapped gates] {
  regsub {^sky130_fd_sc_hd__} [dict get $gate master] {} kind
  lassign [take_spare $kind $ranked] group inst
  dict set gate_spare [dict get $gate name] $inst
  lappend used_report [list $inst $group "gate [dict get $gate name]"]
}
foreach item $used_report {
  lassign $item inst group role
  lassign [location_of $inst] x y
  note "spare [$inst getName] (group $group) at ([format %.1f [expr {$x / double($dbu)}]], [format %.1f [expr {$y / double($dbu)}]]) um takes $role"
}

# changes, recorded for the cut and the router
set cuts {}
set held_nets {}
set gained [dict create]
set created [dict create]
set net_count 0

proc pin_shapes {iterm} {
  set shapes {}
  foreach item [$iterm getGeometries] {
    lassign $item layer rect
    lappend shapes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
  return $shapes
}

proc connect {inst pin net} {
  global cuts gained created
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old == $net} {
    return
  }
  foreach touched [list $old $net] {
    if {$touched != "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend ::held_nets $touched
    }
  }
  if {$old != "NULL"} {
    # a pin that joined the net in this edit has no released wire to cut
    set joined [expr {[dict exists $gained [$old getName]] ? [dict get $gained [$old getName]] : {}}]
    if {[lsearch -exact $joined "[$inst getName]/$pin"] >= 0} {
      set joined [lsearch -all -inline -not -exact $joined "[$inst getName]/$pin"]
      if {[llength $joined]} {
        dict set gained [$old getName] $joined
      } else {
        dict unset gained [$old getName]
      }
    } elseif {[$old getWire] != "NULL"} {
      lappend cuts [list [$old getName] [$inst getName] $pin {*}[pin_shapes $iterm]]
    }
    $iterm disconnect
  }
  $iterm connect $net
  if {![dict exists $created [$net getName]]} {
    dict lappend gained [$net getName] "[$inst getName]/$pin"
  }
}

proc new_net {name} {
  global block created
  if {[$block findNet $name] != "NULL"} {
    error "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  dict set created $name 1
  return $net
}

# the registers' outputs first, since the cone reads them
dict for {name inst} $register_spare {
  set q_net ""
  dict for {net register} [dict get $cone new_nets] {
    if {$register eq $name} {
      set q_net $net
    }
  }
  connect $inst Q [new_net $q_net]
}

# the cone's signals on the block
set signals [dict create]
dict for {signal input} [dict get $cone inputs] {
  switch [dict get $input kind] {
    leaf {
      dict set signals $signal [list leaf [pin_net [find_inst [dict get $input inst]] [dict get $input pin]]]
    }
    port {
      dict set signals $signal [list leaf [[$block findBTerm [dict get $input name]] getNet]]
    }
    net {
      set register [dict get [dict get $cone new_nets] [dict get $input name]]
      dict set signals $signal [list fixed [pin_net [dict get $register_spare $register] Q]]
    }
  }
}
foreach output [dict get $cone outputs] {
  dict set signals [dict get $output signal] [list fixed [new_net hold_eco_[incr net_count]]]
}
foreach gate [dict get $mapped gates] {
  dict for {pin connection} [dict get $gate pins] {
    set signal [dict get $connection net]
    if {![dict exists $signals $signal]} {
      dict set signals $signal [list fixed [new_net hold_eco_[incr net_count]]]
    }
  }
}

proc signal_net {signal place} {
  global signals
  lassign [dict get $signals $signal] kind net
  if {$kind eq "leaf"} {
    return [nearest_copy $net $place]
  }
  return $net
}

foreach gate [dict get $mapped gates] {
  set inst [dict get $gate_spare [dict get $gate name]]
  dict for {pin connection} [dict get $gate pins] {
    connect $inst $pin [signal_net [dict get $connection net] [location_of $inst]]
  }
}
foreach output [dict get $cone outputs] {
  set cell [dict get $output cell]
  set inst [expr {[dict exists $register_spare $cell] ? [dict get $register_spare $cell] : [find_inst $cell]}]
  connect $inst [dict get $output pin] [signal_net [dict get $output signal] [location_of $inst]]
}
foreach item [dict get $cone direct] {
  set cell [dict get $item cell]
  set inst [expr {[dict exists $register_spare $cell] ? [dict get $register_spare $cell] : [find_inst $cell]}]
  set from [dict get $item from]
  if {[dict get $from kind] eq "leaf"} {
    set net [pin_net [find_inst [dict get $from inst]] [dict get $from pin]]
  } else {
    set net [[$block findBTerm [dict get $from name]] getNet]
  }
  connect $inst [dict get $item pin] [nearest_copy $net [location_of $inst]]
}

# clock, reset and scan enable of the new registers from their mates
# With HOLD_CLOCK leaf, a register joins the nearest ungated clk leaf in
# place of its mates' gated leaf, and a spare mux2_2 before its D pin
# holds it between the loads that the mates' clock gate enables.
proc gate_of {net} {
  while {[set driver [driver_of $net]] != "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm GATE] != "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input == "NULL" || [$input getNet] == "NULL"} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

proc ungated_clk {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[$inst findITerm GATE] != "NULL" || [set input [$inst findITerm A]] == "NULL" || [$input getNet] == "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# a leaf with wire above met3 would be routed anew by a router that keeps
# to met3, so only leaves on met1 to met3 are taken
proc above_met3 {net} {
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return 0
  }
  set iterator [odb::new_dbWireShapeItr]
  set shape [odb::new_dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {[[$via getTopLayer] getName] ni {li1 met1 met2 met3}} {
        return 1
      }
    } elseif {[[$shape getTechLayer] getName] ni {li1 met1 met2 met3}} {
      return 1
    }
  }
  return 0
}

proc nearest_leaf {place} {
  global block
  set best NULL
  set best_distance inf
  foreach net [$block getNets] {
    if {![string match clock_leaf* [$net getName]]} {
      continue
    }
    set sinks [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "CLK" && [$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $sinks] || ![ungated_clk $net] || [above_met3 $net]} {
      continue
    }
    foreach iterm $sinks {
      set d [distance [location_of [$iterm getInst]] $place]
      if {$d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
  }
  if {$best == "NULL"} {
    error "no ungated clk leaf found"
  }
  return $best
}

set clock_mode [expr {[info exists ::env(HOLD_CLOCK)] ? $::env(HOLD_CLOCK) : "mask"}]
dict for {name inst} $register_spare {
  set clock_mate [find_inst [lindex [dict get [dict get $cone siblings] $name/CLK] 0]]
  dict for {key mates} [dict get $cone siblings] {
    if {[string first $name/ $key] != 0} {
      continue
    }
    set pin [lindex [split $key /] end]
    set mate [find_inst [lindex $mates 0]]
    if {$pin eq "CLK" && $clock_mode eq "leaf"} {
      set gate [gate_of [pin_net $mate CLK]]
      if {$gate == "NULL"} {
        error "no clock gate found above [$mate getName]"
      }
      set leaf [nearest_leaf [location_of $inst]]
      lassign [take_spare mux2_2 [groups_by_distance [location_of $inst]]] group mux
      lappend used_report [list $mux $group "load enable of $name"]
      set data [pin_net $inst D]
      connect $mux A1 $data
      connect $mux A0 [pin_net $inst Q]
      connect $mux S [pin_net $gate GATE]
      connect $inst D [new_net hold_eco_[incr net_count]]
      connect $mux X [pin_net $inst D]
      connect $inst CLK $leaf
      note "[$inst getName]/CLK joins the ungated leaf [$leaf getName]; [$mux getName] (group $group) loads it when\
        [$gate getName]/GATE is high"
      continue
    }
    connect $inst $pin [pin_net $mate $pin]
    note "[$inst getName]/$pin joins [[pin_net $mate $pin] getName] of [$mate getName]"
  }
  connect $inst SCE [pin_net $clock_mate SCE]
}

# scan
# The new registers join the nearest of chains 0 to 6 by location; chain 7
# is the hclk chain.
proc scan_next {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend seen $current
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $inst
      }
      if {[single_input $inst] && [set next [output_net $inst]] != "NULL" && [lsearch -exact $seen $next] < 0} {
        lappend queue $next
      }
    }
  }
  return NULL
}

# buffers and the inverter pairs that repair makes
proc single_input {inst} {
  if {[$inst findITerm CLK] != "NULL"} {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    }
  }
  return [expr {$inputs == 1}]
}

proc trace_chain {index} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [scan_next $net]] != "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

set scan_cells [dict values $register_spare]
set sx 0
set sy 0
foreach inst $scan_cells {
  lassign [location_of $inst] x y
  set sx [expr {$sx + $x}]
  set sy [expr {$sy + $y}]
}
set scan_place [list [expr {$sx / [llength $scan_cells]}] [expr {$sy / [llength $scan_cells]}]]
set best {}
set best_distance inf
for {set index 0} {$index < 7} {incr index} {
  set flops [trace_chain $index]
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set d [distance [location_of [lindex $flops $position]] $scan_place]
    if {$d < $best_distance} {
      set best [list $index [lindex $flops $position]]
      set best_distance $d
    }
  }
}
lassign $best chain after
set net [pin_net $after SCD]
foreach inst $scan_cells {
  connect $inst SCD $net
  set net [pin_net $inst Q]
}
connect $after SCD $net
note "[llength $scan_cells] registers joined chain $chain ahead of [$after getName], [format %.1f [expr {$best_distance / double($dbu)}]] um away"

set chain_report [open $::env(HOLD_CHAINS) w]
for {set index 0} {$index < 8} {incr index} {
  set flops [trace_chain $index]
  set clock [expr {$index < 7 ? "clk" : "hclk"}]
  puts $chain_report "chain $index clock $clock length [llength $flops] from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_report

# nets under dont_touch keep it
foreach net [lsort -unique $::held_nets] {
  $net setDoNotTouch 1
}

# blockages over the used spares
set cleared 0
foreach item $used_report {
  set cell [[lindex $item 0] getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {met1 met2} && [$box xMin] < [$cell xMax] && [$box xMax] > [$cell xMin]
        && [$box yMin] < [$cell yMax] && [$box yMax] > [$cell yMin]} {
      odb::dbObstruction_destroy $obstruction
      incr cleared
    }
  }
}
note "$cleared met1 and met2 blockages cleared over the used spares"

# records
# each pin that stays on a cut net is named too, so the walk stops there
set handle [open $::env(HOLD_CUTS) w]
foreach cut $cuts {
  puts $handle [join $cut " "]
}
foreach name [lsort -unique [lmap cut $cuts {lindex $cut 0}]] {
  foreach iterm [[$block findNet $name] getITerms] {
    puts $handle "keep $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [join [pin_shapes $iterm] { }]"
  }
}
close $handle
set handle [open $::env(HOLD_NETS) w]
foreach name [lsort [dict keys $created]] {
  puts $handle "new $name"
}
foreach name [lsort [dict keys $gained]] {
  puts $handle "gain $name"
  puts $report "gain $name [join [dict get $gained $name] { }]"
}
close $handle

# the pins each net gains, for the router's session
set handle [open $::env(HOLD_GAINS) w]
foreach name [lsort [dict keys $gained]] {
  puts $handle "$name [join [dict get $gained $name] { }]"
}
close $handle
set handle [open $::env(HOLD_CELLS) w]
foreach item $used_report {
  puts $handle "[[lindex $item 0] getName] [lindex $item 2]"
}
close $handle
set lost [lsort -unique [lmap cut $cuts {lindex $cut 0}]]
note "[llength $used_report] spares used, [dict size $created] new nets, [dict size $gained] nets gain pins, [llength $cuts] pins leave [llength $lost] nets"
note "nets changed: [llength [lsort -unique [concat [dict keys $created] [dict keys $gained] $lost]]]"
close $report
write_def $::env(HOLD_OUT_DEF)
