set failures {}
proc finish {} {
  global failures
  if {[llength $failures] == 0} {
    puts "PASS spare_inventory: $::summary"
    exit 0
  }
  puts "FAIL spare_inventory: [join $failures {; }]"
  exit 1
}
set summary ""

foreach name {SPARE_DEF SPARE_LEFS SPARE_REPORT} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    lappend failures "$name is not set"
    finish
  }
}
foreach path [concat $::env(SPARE_DEF) $::env(SPARE_LEFS)] {
  if {![file readable $path]} {
    lappend failures "cannot read $path"
    finish
  }
}
set radius_um [expr {[info exists ::env(SPARE_RADIUS_UM)] ? $::env(SPARE_RADIUS_UM) : 100}]
if {![string is double -strict $radius_um] || $radius_um <= 0} {
  lappend failures "SPARE_RADIUS_UM is not a length: $radius_um"
  finish
}

foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.1f [expr {$value / double($::dbu)}]]
}

proc signal_mterms {master} {
  return [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {VPB VNB} ? [continue] : $mterm}
  }]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares by name
set kinds {inv_2 nand2_2 nor2_2 a21oi_2 o21ai_2 mux2_2 buf_4 sdfrtp_1 diode_2 conb_1}
set groups [dict create]
set bad_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_([1-9][0-9]*)_([a-z0-9]+_[0-9]+)_([1-9][0-9]*)$} $name -> group kind index]
      || $kind ni $kinds || $master ne "sky130_fd_sc_hd__$kind"} {
    lappend bad_names "$name ($master)"
    continue
  }
  dict lappend groups $group [list $inst $kind $index]
}
if {[dict size $groups] == 0} {
  lappend failures "no spare of the name pattern in $::env(SPARE_DEF), [llength $bad_names] off it:\
    [lrange $bad_names 0 7]"
  finish
}

# groups, ties and status
# A spare is used once an output drives a net or an input has left its
# group's tie net; the tie cell is used once its HI output drives a net or
# its LO net reaches a cell outside the group.
set rows {}
set group_centres [dict create]
set kind_counts [dict create]
set status_counts [dict create]
set free_pins {}
set flops {}
set odd_groups {}
dict for {group members} $groups {
  set tie_net NULL
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  set composition [dict create]
  foreach member $members {
    lassign $member inst kind
    dict incr composition $kind
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    if {$kind eq "conb_1"} {
      set tie_net [[$inst findITerm LO] getNet]
    }
  }
  if {![dict exists $composition conb_1] || [dict get $composition conb_1] != 1
      || [dict size $composition] != [llength $kinds]} {
    lappend odd_groups "$group ([lsort [dict keys $composition]])"
  }
  dict set group_centres $group [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
  foreach member $members {
    lassign $member inst kind
    dict incr kind_counts $kind
    set outputs {}
    set used 0
    foreach mterm [signal_mterms [$inst getMaster]] {
      set iterm [$inst findITerm [$mterm getName]]
      set net [$iterm getNet]
      if {$kind eq "conb_1" && [$mterm getName] eq "LO"} {
        if {$net == "NULL"} {
          set used 1
          continue
        }
        foreach load [$net getITerms] {
          if {![regexp "^spare_${group}_" [[$load getInst] getName]]} {
            set used 1
          }
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        if {$net != "NULL"} {
          set used 1
        }
        lappend outputs $iterm
      } elseif {$net == "NULL" || $net != $tie_net} {
        set used 1
      }
    }
    set status [expr {$used ? "used" : "free"}]
    dict incr status_counts $status
    if {!$used} {
      foreach iterm $outputs {
        lappend free_pins $iterm
      }
    }
    if {$kind eq "sdfrtp_1"} {
      lappend flops $inst
    }
    lassign [$inst getLocation] x y
    dict set rows [$inst getName] [list $kind $group [um $x] [um $y] $status]
  }
}
set group_count [dict size $groups]

# logic cells and their nearest group
set logic [dict create]
set cells 0
set worst {}
dict for {group place} $group_centres {
  lappend sites [list {*}$place $group]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  if {![dict exists $logic [$master getName]]} {
    dict set logic [$master getName] [expr {[llength [signal_mterms $master]] > 0}]
  }
  if {![dict get $logic [$master getName]]} {
    continue
  }
  incr cells
  lassign [centre [$inst getBBox]] x y
  set nearest {}
  foreach site $sites {
    lassign $site sx sy group
    set distance [expr {hypot(double($x) - $sx, double($y) - $sy)}]
    if {$nearest == {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $group]
    }
  }
  if {$worst == {} || [lindex $nearest 0] > [lindex $worst 0]} {
    set worst [list {*}$nearest [$inst getName]]
  }
}
if {$cells == 0} {
  lappend failures "no standard cells besides the spares"
  finish
}
lassign $worst worst_distance worst_group worst_cell
set over [expr {$worst_distance > $radius_um * $dbu}]

# ungated clk leaf nets
# From the clk port through buffers and inverters, a clock gate marking all
# below it gated. A leaf net is driven by a cell of the tree and reaches
# register clock pins. Before the tree is built the port's own net is the
# only candidate.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL"}]
}
set clock_port [$block findBTerm clk]
set leaf_nets {}
set port_nets {}
if {$clock_port != "NULL" && [$clock_port getNet] != "NULL"} {
  set pending [list [list [$clock_port getNet] 0]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gated
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$inst findITerm GCLK] != "NULL"} {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst findITerm GCLK] getNet] != "NULL"} {
          lappend pending [list [[$inst findITerm GCLK] getNet] 1]
        }
      } elseif {[is_register $inst]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          incr sinks
        }
      } else {
        set outputs [lmap mterm [signal_mterms $master] {expr {[$mterm getIoType] eq "OUTPUT" ? $mterm : [continue]}}]
        set inputs [lmap mterm [signal_mterms $master] {expr {[$mterm getIoType] eq "INPUT" ? $mterm : [continue]}}]
        if {[llength $outputs] == 1 && [llength $inputs] == 1} {
          set next [[$inst findITerm [[lindex $outputs 0] getName]] getNet]
          if {$next != "NULL"} {
            lappend pending [list $next $gated]
          }
        }
      }
    }
    if {$sinks > 0 && !$gated} {
      if {[llength [$net getBTerms]] > 0} {
        lappend port_nets $net
      } else {
        lappend leaf_nets $net
      }
    }
  }
}
set before_tree [expr {[llength $leaf_nets] == 0}]
if {$before_tree} {
  set leaf_nets $port_nets
}
set leaf_pins {}
foreach net $leaf_nets {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isPlaced]} {
      lappend leaf_pins [list {*}[centre [$iterm getBBox]] [$net getName]]
    }
  }
}
set flop_clock [dict create]
foreach inst $flops {
  lassign [centre [[$inst findITerm CLK] getBBox]] x y
  set nearest {}
  foreach pin $leaf_pins {
    lassign $pin px py name
    set distance [expr {hypot(double($px) - $x, double($py) - $y)}]
    if {$nearest == {} || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name]
    }
  }
  dict set flop_clock [$inst getName] $nearest
}

# shapes near the spares on met1 and met2
# Routed wires, special wires and the met1 and met2 of every cell are taken
# in bins of 10 um around the groups.
set metal1 [$tech findLayer met1]
set metal2 [$tech findLayer met2]
set local [$tech findLayer li1]
set bin [expr {10 * $dbu}]
set near [dict create]
set near_rows [dict create]
set near_columns [dict create]
dict for {group members} $groups {
  set box_x0 inf
  set box_y0 inf
  set box_x1 -inf
  set box_y1 -inf
  foreach member $members {
    set box [[lindex $member 0] getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin])}]
    set box_y0 [expr {min($box_y0, [$box yMin])}]
    set box_x1 [expr {max($box_x1, [$box xMax])}]
    set box_y1 [expr {max($box_y1, [$box yMax])}]
  }
  for {set column [expr {($box_x0 - $dbu) / $bin}]} {$column <= ($box_x1 + $dbu) / $bin} {incr column} {
    for {set row [expr {($box_y0 - $dbu) / $bin}]} {$row <= ($box_y1 + $dbu) / $bin} {incr row} {
      dict set near "$column $row" 1
      dict lappend near_rows $row $column
      dict lappend near_columns $column $row
    }
  }
}

# a long shape looks up the bins of the rows or columns it crosses
set shapes [dict create]
proc add_shape {layer x0 y0 x1 y1 owner} {
  global near near_rows near_columns shapes bin metal1 metal2
  if {$layer != $metal1 && $layer != $metal2} {
    return
  }
  set name [$layer getName]
  set c0 [expr {$x0 / $bin}]
  set c1 [expr {$x1 / $bin}]
  set r0 [expr {$y0 / $bin}]
  set r1 [expr {$y1 / $bin}]
  set keys {}
  if {($c1 - $c0 + 1) * ($r1 - $r0 + 1) <= 4} {
    for {set column $c0} {$column <= $c1} {incr column} {
      for {set row $r0} {$row <= $r1} {incr row} {
        lappend keys "$column $row"
      }
    }
  } elseif {$c1 - $c0 >= $r1 - $r0} {
    for {set row $r0} {$row <= $r1} {incr row} {
      if {[dict exists $near_rows $row]} {
        foreach column [dict get $near_rows $row] {
          if {$column >= $c0 && $column <= $c1} {
            lappend keys "$column $row"
          }
        }
      }
    }
  } else {
    for {set column $c0} {$column <= $c1} {incr column} {
      if {[dict exists $near_columns $column]} {
        foreach row [dict get $near_columns $column] {
          if {$row >= $r0 && $row <= $r1} {
            lappend keys "$column $row"
          }
        }
      }
    }
  }
  foreach key $keys {
    if {[dict exists $near $key]} {
      dict lappend shapes "$name $key" [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}
proc add_via {via x y owner} {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] != "NULL"} {
      add_shape [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $owner
    }
  }
}
set routed 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via == "NULL"} {
            set via [$sbox getBlockVia]
          }
          add_via $via {*}[$sbox getViaXY] $name
        } else {
          add_shape [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  incr routed
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        add_via $via {*}[$shape getViaXY] $name
      } else {
        add_shape [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
      }
    }
  }
}

proc placed_rects {inst boxes} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set rects {}
  foreach shape $boxes {
    if {[$shape getTechLayer] == "NULL"} {
      continue
    }
    set x0 [expr {$flip_x ? [$master getWidth] - [$shape xMax] : [$shape xMin]}]
    set x1 [expr {$flip_x ? [$master getWidth] - [$shape xMin] : [$shape xMax]}]
    set y0 [expr {$flip_y ? [$master getHeight] - [$shape yMax] : [$shape yMin]}]
    set y1 [expr {$flip_y ? [$master getHeight] - [$shape yMin] : [$shape yMax]}]
    lappend rects [list [$shape getTechLayer] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
  }
  return $rects
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![dict exists $near "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]"]
      && ![dict exists $near "[expr {[$box xMax] / $bin}] [expr {[$box yMax] / $bin}]"]} {
    continue
  }
  set master [$inst getMaster]
  foreach rect [placed_rects $inst [$master getObstructions]] {
    add_shape {*}$rect "[$inst getName] (cell)"
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach rect [placed_rects $inst [$mpin getGeometry]] {
        add_shape {*}$rect "[$inst getName]/[$mterm getName]"
      }
    }
  }
}

# pin access of each free pin
# Spots are where an mcon fits the pin's li1 on the li1 and met1 track
# grid. A spot is usable when the met1 of one of the mcon vias keeps its
# spacing to every other shape, and the track above is not fully taken: a
# via1 fits at the spot, or at the next met2 track on either side with a
# met1 run to it along the spot's met1 track, or that track is free for
# three met2 pitches (1.38 um) on one side.
proc track_grid {layer axis} {
  set grid [$::block findTrackGrid $layer]
  if {$grid == "NULL"} {
    return {}
  }
  set values [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  if {[llength $values] < 2} {
    return {}
  }
  return [list [lindex $values 0] [expr {[lindex $values 1] - [lindex $values 0]}]]
}
set grid_x [track_grid $local x]
set grid_y [track_grid $metal1 y]
if {$grid_x == {} || $grid_y == {}} {
  lappend failures "no li1 or met1 track grid in $::env(SPARE_DEF)"
  finish
}
lassign $grid_x origin_x pitch_x
lassign $grid_y origin_y pitch_y
set contact_pads {}
set via1 {}
foreach via [$tech getVias] {
  set layers [lmap box [$via getBoxes] {expr {[$box getTechLayer] == "NULL" ? [continue] : [[$box getTechLayer] getName]}}]
  if {"mcon" in $layers} {
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] == $metal1} {
        lappend contact_pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  } elseif {"via" in $layers && $via1 == {} && [$via getName] eq "M1M2_PR"} {
    set via1 [lmap box [$via getBoxes] {
      expr {[$box getTechLayer] in [list $metal1 $metal2] ?
        [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] : [continue]}
    }]
  }
}
if {[llength $contact_pads] == 0 || [llength $via1] != 2} {
  lappend failures "no mcon or M1M2_PR via in the technology"
  finish
}
set spacing(met1) [$metal1 getSpacing]
set spacing(met2) [$metal2 getSpacing]
set width1 [$metal1 getWidth]

proc blocked {layer x0 y0 x1 y1 own} {
  global shapes bin spacing
  set name [$layer getName]
  set space $spacing($name)
  for {set column [expr {($x0 - $space) / $bin}]} {$column <= ($x1 + $space) / $bin} {incr column} {
    for {set row [expr {($y0 - $space) / $bin}]} {$row <= ($y1 + $space) / $bin} {incr row} {
      if {![dict exists $shapes "$name $column $row"]} {
        continue
      }
      foreach shape [dict get $shapes "$name $column $row"] {
        lassign $shape sx0 sy0 sx1 sy1 owner
        if {$owner eq $own} {
          continue
        }
        if {$sx0 < $x1 + $space && $x0 < $sx1 + $space && $sy0 < $y1 + $space && $y0 < $sy1 + $space} {
          return $owner
        }
      }
    }
  }
  return {}
}

proc via1_free {x y own} {
  foreach box $::via1 {
    lassign $box layer x0 y0 x1 y1
    if {[blocked $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $own] ne {}} {
      return 0
    }
  }
  return 1
}

set pin_rows [dict create]
set no_access {}
set spot_total 0
set usable_total 0
foreach iterm $free_pins {
  set inst [$iterm getInst]
  set own "[$inst getName]/[[$iterm getMTerm] getName]"
  set spots 0
  set usable 0
  set reasons {}
  foreach rect [placed_rects $inst [concat {*}[lmap mpin [[$iterm getMTerm] getMPins] {$mpin getGeometry}]]] {
    lassign $rect layer x0 y0 x1 y1
    if {$layer != $local} {
      continue
    }
    set first_x [expr {$origin_x + int(ceil(($x0 + 85 - $origin_x) / double($pitch_x))) * $pitch_x}]
    set first_y [expr {$origin_y + int(ceil(($y0 + 85 - $origin_y) / double($pitch_y))) * $pitch_y}]
    for {set x $first_x} {$x + 85 <= $x1} {incr x $pitch_x} {
      for {set y $first_y} {$y + 85 <= $y1} {incr y $pitch_y} {
        incr spots
        set pad_free 0
        foreach pad $::contact_pads {
          lassign $pad px0 py0 px1 py1
          set owner [blocked $metal1 [expr {$x + $px0}] [expr {$y + $py0}] [expr {$x + $px1}] [expr {$y + $py1}] $own]
          if {$owner eq {}} {
            set pad_free 1
            break
          }
          set blocker "met1 of $owner"
        }
        if {!$pad_free} {
          lappend reasons $blocker
          continue
        }
        set up 0
        foreach step [list 0 -$pitch_x $pitch_x [expr {-3 * $pitch_x}] [expr {3 * $pitch_x}]] {
          set run_x0 [expr {min($x, $x + $step) - $width1 / 2}]
          set run_x1 [expr {max($x, $x + $step) + $width1 / 2}]
          if {$step != 0 && [blocked $metal1 $run_x0 [expr {$y - $width1 / 2}] $run_x1 [expr {$y + $width1 / 2}] $own] ne {}} {
            continue
          }
          if {abs($step) > $pitch_x || [via1_free [expr {$x + $step}] $y $own]} {
            set up 1
            break
          }
        }
        if {$up} {
          incr usable
        } else {
          lappend reasons "track above taken at ([um $x], [um $y])"
        }
      }
    }
  }
  incr spot_total $spots
  incr usable_total $usable
  dict lappend pin_rows [$inst getName] "[[$iterm getMTerm] getName] $usable/$spots"
  if {$usable == 0} {
    lappend no_access "$own ($spots spots[expr {$reasons eq {} ? "" : ", [join [lsort -unique $reasons] {, }]"}])"
  }
}

# fill over free pins, for the record
set pin_bins [dict create]
foreach iterm $free_pins {
  set box [$iterm getBBox]
  dict lappend pin_bins "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $box
}
set fill_over 0
foreach fill [$block getFills] {
  if {[$fill getTechLayer] != $metal1} {
    continue
  }
  set rect [$fill getRect]
  for {set column [expr {[$rect xMin] / $bin - 1}]} {$column <= [$rect xMax] / $bin} {incr column} {
    for {set row [expr {[$rect yMin] / $bin - 1}]} {$row <= [$rect yMax] / $bin} {incr row} {
      if {![dict exists $pin_bins "$column $row"]} {
        continue
      }
      foreach box [dict get $pin_bins "$column $row"] {
        if {[$rect xMin] < [$box xMax] && [$box xMin] < [$rect xMax] && [$rect yMin] < [$box yMax] && [$box yMin] < [$rect yMax]} {
          incr fill_over
        }
      }
    }
  }
}

# tie cells with a logic cell closer than a site
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set row_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $logic [$master getName]] && [dict get $logic [$master getName]]} {
    set box [$inst getBBox]
    dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set abutting 0
dict for {group members} $groups {
  foreach member $members {
    lassign $member inst kind
    if {$kind ne "conb_1"} {
      continue
    }
    set box [$inst getBBox]
    foreach other [dict get $row_cells [$box yMin]] {
      lassign $other x0 x1 neighbour
      if {$neighbour != $inst && (($x1 > [$box xMin] - $site && $x1 <= [$box xMin])
          || ($x0 < [$box xMax] + $site && $x0 >= [$box xMax]))} {
        incr abutting
        break
      }
    }
  }
}

# report table
set handle [open $::env(SPARE_REPORT) w]
puts $handle [format "%-24s %-9s %5s %9s %9s %-5s %-22s %s" spare kind group x_um y_um state free_pins clock_net]
foreach name [lsort -dictionary [dict keys $rows]] {
  lassign [dict get $rows $name] kind group x y status
  set pins [expr {[dict exists $pin_rows $name] ? [join [dict get $pin_rows $name] ,] : "-"}]
  set clock "-"
  if {[dict exists $flop_clock $name] && [dict get $flop_clock $name] != {}} {
    lassign [dict get $flop_clock $name] distance net
    set clock "$net at [um $distance] um"
  }
  puts $handle [format "%-24s %-9s %5s %9s %9s %-5s %-22s %s" $name $kind $group $x $y $status $pins $clock]
}
close $handle

# verdict
set core [$block getCoreArea]
set area 0.0
foreach name [dict keys $rows] {
  set master [[$block findInst $name] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spare_inventory: %d groups, %d spares, %.0f um2 (%.3f%% of the core)" $group_count \
  [dict size $rows] $area [expr {100.0 * $area * $dbu * $dbu / [$core dx] / [$core dy]}]]
puts "spare_inventory: by kind [lmap kind $kinds {expr {[dict exists $kind_counts $kind] ? "$kind [dict get $kind_counts $kind]" : "$kind 0"}}]"
puts "spare_inventory: [expr {[dict exists $status_counts free] ? [dict get $status_counts free] : 0}] free,\
  [expr {[dict exists $status_counts used] ? [dict get $status_counts used] : 0}] used"
puts "spare_inventory: largest distance [um $worst_distance] um from $worst_cell to group $worst_group\
  over $cells standard cells (limit $radius_um um)"
puts "spare_inventory: [llength $free_pins] free pins with $usable_total of $spot_total access spots usable\
  over $routed routed nets, [llength $no_access] pins without a usable spot: [lrange $no_access 0 9]"
set distances [lmap {name nearest} $flop_clock {expr {$nearest == {} ? [continue] : [lindex $nearest 0]}}]
if {[llength $distances] > 0} {
  puts "spare_inventory: [llength $flops] spare flops, nearest ungated clk leaf net\
    [um [tcl::mathfunc::min {*}$distances]] to [um [tcl::mathfunc::max {*}$distances]] um away\
    ([llength $leaf_nets] leaf nets[expr {$before_tree ? ", the clk port's net before the clock tree" : ""}])"
} else {
  puts "spare_inventory: [llength $flops] spare flops, no ungated clk leaf net found"
}
puts "spare_inventory: $fill_over met1 fill shapes over free pins, $abutting tie cells with a logic cell abutting"
if {[llength $odd_groups] > 0} {
  puts "spare_inventory: [llength $odd_groups] groups without exactly one of each kind and one tie: [lrange $odd_groups 0 7]"
}
puts "spare_inventory: table in $::env(SPARE_REPORT)"

if {[llength $bad_names] > 0} {
  lappend failures "[llength $bad_names] spares off the name pattern: [lrange $bad_names 0 7]"
}
if {[llength $no_access] > 0} {
  lappend failures "[llength $no_access] free pins without a usable access spot: [lrange $no_access 0 7]"
}
if {$over} {
  lappend failures "largest distance [um $worst_distance] um (from $worst_cell) over $radius_um um"
}
if {[llength $flops] > 0 && [llength $leaf_pins] == 0} {
  lappend failures "no ungated clk leaf net for the spare flops"
}
set summary "$group_count groups, [dict size $rows] spares, largest distance [um $worst_distance] um,\
  [llength $free_pins] free pins all reachable"
finish
