# functional ECO on the released routed block
# The plan lists the new netlist's cells that feed changed registers and
# the new registers and clock gate. Each cell is matched to an existing one
# of the same kind on the same nets, or made anew in free sites beside the
# cells it joins. Every start cell is locked, so none moves.
set block_file $::env(ECO_START)
set plan_file $::env(ECO_PLAN)
set report_file $::env(ECO_REPORT)

read_db $block_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $plan_file
set report [open $report_file w]
set dont_use $::env(DONT_USE_CELLS)

proc note {text} {
  global report
  puts "eco: $text"
  puts $report $text
}

# pins of every start net, so that a net that only gains pins keeps its wires
set start_pins [dict create]
foreach net [$block getNets] {
  dict set start_pins [$net getName] [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

# start cells, locked
set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^sky130_fd_sc_hd__(inv|clkinv)_\d+$} [[$inst getMaster] getName]
}

proc input_iterms {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  return [[lindex [input_iterms $inst] 0] getNet]
}

# the net a buffer tree starts from, through buffers and inverter pairs
proc root_of {net} {
  while {[set driver [driver_of $net]] != "NULL"} {
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [input_net $inst]
      continue
    }
    if {[is_inverter $inst]} {
      set before [input_net $inst]
      set first [driver_of $before]
      if {$first != "NULL" && [is_inverter [$first getInst]]} {
        set net [input_net [$first getInst]]
        continue
      }
    }
    break
  }
  return $net
}

# the net and every copy of it of the same polarity in its buffer tree
proc copies_of {net} {
  set found [list $net]
  set seen [list $net]
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item current inverted
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_buffer $inst]} {
        set flip $inverted
      } elseif {[is_inverter $inst]} {
        set flip [expr {!$inverted}]
      } else {
        continue
      }
      set next [output_net $inst]
      if {$next == "NULL" || [lsearch -exact $seen $next] >= 0} {
        continue
      }
      lappend seen $next
      lappend queue [list $next $flip]
      if {!$flip} {
        lappend found $next
      }
    }
  }
  return $found
}

proc location_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_location {net} {
  set driver [driver_of $net]
  if {$driver != "NULL"} {
    return [location_of [$driver getInst]]
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_copy {net x y} {
  set best $net
  set best_distance inf
  foreach copy [copies_of $net] {
    lassign [net_location $copy] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  return $best
}

proc kind_of {master_name} {
  regsub {_\d+$} $master_name {} kind
  return $kind
}

# references of the plan on the released block
proc leaf_net {kind value pin} {
  global block
  switch $kind {
    leaf {
      set inst [$block findInst $value]
      if {$inst == "NULL"} {
        error "leaf $value is not in the block"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $value] getNet]
    }
    default {
      error "no leaf reference: $kind $value"
    }
  }
  if {$net == "NULL"} {
    error "leaf $value/$pin has no net"
  }
  return $net
}

# cells in the order of their inputs
set cell_of_net [dict create]
foreach entry $plan_cells {
  lassign $entry name master sequential clock pins
  foreach pin $pins {
    lassign $pin pin_name kind value
    if {$kind eq "output"} {
      dict set cell_of_net $value $name
    }
  }
}
set ordered {}
set placed_names [dict create]
set remaining $plan_cells
while {[llength $remaining]} {
  set next {}
  foreach entry $remaining {
    lassign $entry name master sequential clock pins
    set ready 1
    if {!$sequential} {
      foreach pin $pins {
        lassign $pin pin_name kind value
        if {$kind eq "net" && ![dict exists $placed_names [dict get $cell_of_net $value]]} {
          set ready 0
        }
      }
    }
    if {$ready} {
      lappend ordered $entry
      dict set placed_names $name 1
    } else {
      lappend next $entry
    }
  }
  if {[llength $next] == [llength $remaining]} {
    error "the plan's cells form a loop"
  }
  set remaining $next
}

# existing cells of the same kind on the same nets
set mapped [dict create]
set matched 0
set to_build {}
foreach entry $ordered {
  lassign $entry name master sequential clock pins
  if {$sequential} {
    lappend to_build $entry
    continue
  }
  set wanted [dict create]
  set output_value ""
  set complete 1
  foreach pin $pins {
    lassign $pin pin_name kind value leaf_pin
    if {$kind eq "output"} {
      set output_value $value
    } elseif {$kind eq "net"} {
      if {![dict exists $mapped $value]} {
        set complete 0
      } else {
        dict set wanted $pin_name [root_of [dict get $mapped $value]]
      }
    } elseif {$kind eq "constant"} {
      set complete 0
    } else {
      dict set wanted $pin_name [root_of [leaf_net $kind $value $leaf_pin]]
    }
  }
  set match NULL
  if {$complete} {
    set first [lindex [dict values $wanted] 0]
    foreach copy [copies_of $first] {
      foreach iterm [$copy getITerms] {
        set candidate [$iterm getInst]
        if {![$iterm isInputSignal] || [kind_of [[$candidate getMaster] getName]] ne [kind_of $master]} {
          continue
        }
        set same 1
        dict for {pin_name net} $wanted {
          set candidate_iterm [$candidate findITerm $pin_name]
          if {$candidate_iterm == "NULL" || [$candidate_iterm getNet] == "NULL"
              || [root_of [$candidate_iterm getNet]] != $net} {
            set same 0
            break
          }
        }
        if {$same} {
          set match $candidate
          break
        }
      }
      if {$match != "NULL"} {
        break
      }
    }
  }
  if {$match != "NULL"} {
    dict set mapped $output_value [output_net $match]
    incr matched
    puts $report "matched $name [kind_of $master] [$match getName]"
  } else {
    lappend to_build $entry
  }
}
note "$matched cells of the plan matched to existing cells, [llength $to_build] to build"

# new cells and nets
# Registers get their scan twin, as the flow swaps every flip-flop.
set new_cells {}
set changed_nets [dict create]
proc touch {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

foreach entry $to_build {
  lassign $entry name master sequential clock pins
  set master_name $master
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $master -> prefix kind drive]} {
    foreach size [list $drive 2 1 4] {
      set master_name ${prefix}s${kind}_$size
      if {[lsearch -exact $dont_use $master_name] < 0 && [$db findMaster $master_name] != "NULL"} {
        break
      }
    }
  }
  set cell_name [expr {$sequential ? [string map {[ \\[ ] \\]} $name] : "eco$name"}]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] $cell_name]
  if {$inst == "NULL"} {
    error "cannot make $cell_name ($master_name)"
  }
  lappend new_cells [list $inst $entry]
  foreach pin $pins {
    lassign $pin pin_name kind value
    if {$kind eq "output"} {
      set net_name [string map {[ \\[ ] \\]} $value]
      if {[string match _* $value] || [$block findNet $value] != "NULL"} {
        set net_name "eco$value"
      }
      set net [odb::dbNet_create $block $net_name]
      if {$net == "NULL"} {
        error "cannot make net $net_name"
      }
      [$inst findITerm $pin_name] connect $net
      dict set mapped $value $net
      touch $net
    }
  }
}

# placement targets
# A new cell goes to the mean place of the cells it joins, found by a few
# rounds of averaging over the new cells among them.
set fixed_points [dict create]
set neighbours [dict create]
foreach item $new_cells {
  lassign $item inst entry
  lassign $entry name master sequential clock pins
  set points {}
  set links {}
  foreach pin $pins {
    lassign $pin pin_name kind value leaf_pin
    if {$kind eq "output" || $kind eq "net"} {
      if {[dict exists $cell_of_net $value] && [lsearch -index 0 -exact [lmap i $new_cells {lindex $i 1 0}] [dict get $cell_of_net $value]] >= 0} {
        lappend links [dict get $cell_of_net $value]
      } elseif {[dict exists $mapped $value]} {
        lappend points [net_location [dict get $mapped $value]]
      }
    } elseif {$kind eq "leaf" || ($kind eq "port" && $value ni {clk scan_en})} {
      lappend points [net_location [leaf_net $kind $value $leaf_pin]]
    }
  }
  dict set fixed_points $name $points
  dict set neighbours $name $links
}
foreach entry $plan_endpoints {
  lassign $entry cell pin kind value
  set endpoint [$block findInst $cell]
  if {$kind eq "net" && [dict exists $cell_of_net $value]} {
    set source [dict get $cell_of_net $value]
    if {[dict exists $fixed_points $source]} {
      dict lappend fixed_points $source [location_of $endpoint]
    }
  }
}
foreach item $new_cells {
  set name [lindex $item 1 0]
  foreach link [dict get $neighbours $name] {
    if {$link ne $name && [lsearch -exact [dict get $neighbours $link] $name] < 0} {
      dict lappend neighbours $link $name
    }
  }
}
set target [dict create]
foreach item $new_cells {
  set name [lindex $item 1 0]
  set points [dict get $fixed_points $name]
  if {[llength $points] == 0} {
    set points [concat {*}[dict values $fixed_points]]
  }
  set sx 0
  set sy 0
  foreach point $points {
    lassign $point px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
  }
  dict set target $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach item $new_cells {
    set name [lindex $item 1 0]
    set points [concat [dict get $fixed_points $name] [lmap link [dict get $neighbours $name] {dict get $target $link}]]
    if {[llength $points] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach point $points {
      lassign $point px py
      set sx [expr {$sx + $px}]
      set sy [expr {$sy + $py}]
    }
    dict set target $name [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# free sites
# Fill cells are indexed by row. A new cell takes the fill cells under it,
# and the rest of their width is filled again with fill cells.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed_fill {}
set added_fill {}
set fill_index 0

proc refill {x_from x_to y orient} {
  global db block site_width added_fill fill_index
  set made {}
  set x $x_from
  foreach size {8 4 2 1} {
    set width [expr {$size * $site_width}]
    while {$x + $width <= $x_to} {
      set fill [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__fill_$size] "ECO_FILL_$fill_index"]
      incr fill_index
      $fill setOrient $orient
      $fill setLocation $x $y
      $fill setPlacementStatus PLACED
      lappend added_fill [$fill getName]
      lappend made [list $x [expr {$x + $width}] $fill]
      set x [expr {$x + $width}]
    }
  }
  return $made
}

# first-metal wires of other nets over a pin shut it in, so no new cell
# goes where one would cover its pins
set metal1 [[$db getTech] findLayer met1]
set metal1_rows [dict create]
set iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [set wire [$net getWire]] == "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator next $shape]} {
    set rects {}
    if {[$shape isVia]} {
      lassign [$shape getViaXY] vx vy
      set via [$shape getTechVia]
      if {$via == "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        if {[$box getTechLayer] == $metal1} {
          lappend rects [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
            [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
        }
      }
    } elseif {[$shape getTechLayer] == $metal1} {
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      for {set row [expr {$ry0 / $row_height}]} {$row <= $ry1 / $row_height} {incr row} {
        dict lappend metal1_rows $row $rect
      }
    }
  }
}

proc covered {inst} {
  global metal1_rows row_height
  set margin 140
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      if {![dict exists $metal1_rows $row]} {
        continue
      }
      foreach rect [dict get $metal1_rows $row] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
          return 1
        }
      }
    }
  }
  return 0
}

proc place_in_fill {inst x y} {
  global fill_rows site_width row_height removed_fill
  set width [[$inst getMaster] getWidth]
  set best {}
  set best_cost inf
  dict for {row_y fills} $fill_rows {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 40 * $row_height || $dy >= $best_cost} {
      continue
    }
    set orient [[lindex $fills 0 2] getOrient]
    # runs of abutting fill cells
    set runs {}
    set run_start -1
    set run_end -1
    foreach fill [concat $fills [list {-1 -1 NULL}]] {
      lassign $fill fx0 fx1
      if {$fx0 != $run_end || $fx0 < 0} {
        if {$run_start >= 0 && $run_end - $run_start >= $width} {
          lappend runs [list $run_start $run_end]
        }
        set run_start $fx0
      }
      set run_end $fx1
    }
    set candidates {}
    foreach run $runs {
      lassign $run run_start run_end
      for {set pos $run_start} {$pos + $width <= $run_end} {incr pos $site_width} {
        set cost [expr {$dy + abs($pos + $width / 2 - $x)}]
        if {$cost < $best_cost} {
          lappend candidates [list $cost $pos]
        }
      }
    }
    $inst setOrient $orient
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate cost pos
      if {$cost >= $best_cost} {
        break
      }
      $inst setLocation $pos $row_y
      if {![covered $inst]} {
        set best_cost $cost
        set best [list $row_y $pos $orient]
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free sites for [$inst getName]"
  }
  lassign $best row_y pos orient
  set kept {}
  set fresh {}
  foreach fill [dict get $fill_rows $row_y] {
    lassign $fill fx0 fx1 fill_inst
    if {$fx1 > $pos && $fx0 < $pos + $width} {
      lappend removed_fill [$fill_inst getName]
      odb::dbInst_destroy $fill_inst
      if {$fx0 < $pos} {
        lappend kept [list $fx0 $pos]
      }
      if {$fx1 > $pos + $width} {
        lappend kept [list [expr {$pos + $width}] $fx1]
      }
    } else {
      lappend fresh $fill
    }
  }
  $inst setOrient $orient
  $inst setLocation $pos $row_y
  $inst setPlacementStatus PLACED
  foreach piece $kept {
    lappend fresh {*}[refill {*}$piece $row_y $orient]
  }
  dict set fill_rows $row_y [lsort -integer -index 0 $fresh]
  return [expr {$best_cost / 1000.0}]
}

# cells at their targets for now, placed in free sites once repaired
foreach item $new_cells {
  lassign $item inst entry
  lassign [dict get $target [lindex $entry 0]] x y
  $inst setOrient R0
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# connections
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm == "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old != "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# a clock net fed from the clk port through buffers alone
proc ungated_clk {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver == "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [input_net [$driver getInst]]
  }
  return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
}

# the clock gate joins the ungated clk net of the nearest configuration
# gate, since one more load on a register leaf of the tree takes that leaf's
# clock slew over the typical aim
proc clock_leaf {x y} {
  global block
  set best NULL
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match u_config.* [$inst getName]] || [$inst findITerm GCLK] == "NULL"
        || [set net [[$inst findITerm CLK] getNet]] == "NULL" || ![ungated_clk $net]} {
      continue
    }
    lassign [location_of $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best == "NULL"} {
    error "no configuration clock gate on an ungated clk net found"
  }
  return $best
}

foreach item $new_cells {
  lassign $item inst entry
  lassign $entry name master sequential clock pins
  lassign [location_of $inst] x y
  foreach pin $pins {
    lassign $pin pin_name kind value leaf_pin
    switch $kind {
      output {
        continue
      }
      net {
        set net [nearest_copy [dict get $mapped $value] $x $y]
      }
      constant {
        error "[$inst getName]/$pin_name: constant inputs are not handled"
      }
      port {
        if {$value eq "clk"} {
          set net [clock_leaf $x $y]
        } else {
          set net [nearest_copy [leaf_net $kind $value $leaf_pin] $x $y]
        }
      }
      leaf {
        set net [nearest_copy [leaf_net $kind $value $leaf_pin] $x $y]
      }
    }
    connect $inst $pin_name $net
  }
  if {[$inst findITerm SCE] != "NULL" && [[$inst findITerm SCE] getNet] == "NULL"} {
    connect $inst SCE [nearest_copy [[$block findBTerm scan_en] getNet] $x $y]
  }
}

# changed registers take their new input
set old_drivers {}
foreach entry $plan_endpoints {
  lassign $entry cell pin kind value leaf_pin
  set inst [$block findInst $cell]
  if {$inst == "NULL"} {
    error "endpoint $cell is not in the block"
  }
  lassign [location_of $inst] x y
  if {$kind eq "net"} {
    set net [nearest_copy [dict get $mapped $value] $x $y]
  } else {
    set net [nearest_copy [leaf_net $kind $value $leaf_pin] $x $y]
  }
  set old [[$inst findITerm $pin] getNet]
  if {$old != "NULL" && [root_of $old] == [root_of $net]} {
    note "$cell/$pin keeps its net"
    continue
  }
  if {$old != "NULL" && [driver_of $old] != "NULL"} {
    lappend old_drivers [[driver_of $old] getInst]
  }
  connect $inst $pin $net
  puts $report "endpoint $cell/$pin from [$net getName]"
}

# dead gates swept
# A gate whose outputs reach nothing is removed, then the gates behind it.
set swept {}
set queue $old_drivers
while {[llength $queue]} {
  set queue [lassign $queue inst]
  if {[lsearch -exact $swept [$inst getName]] >= 0} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst findITerm CLK] != "NULL" || [$inst findITerm GCLK] != "NULL"} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] != "NULL"} {
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set used 1
      }
    }
  }
  if {$used} {
    continue
  }
  set box [$inst getBBox]
  set freed [list [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net isSpecial]} {
      continue
    }
    touch $net
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  lappend swept [$inst getName]
  puts $report "swept [$inst getName] [$master getName]"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [set net [$iterm getNet]] != "NULL"} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  refill {*}$freed
  foreach net $inputs {
    set driver [driver_of $net]
    if {$driver != "NULL"} {
      lappend queue [$driver getInst]
    }
  }
}
note "[llength $swept] dead gates swept"

# scan
# The new registers join the nearest clk chain by location. Chain 7 is the
# hclk chain, and a hop from it into a clk register fails shift hold.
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
      if {[llength [input_iterms $inst]] == 1 && [$inst findITerm CLK] == "NULL" && [set next [output_net $inst]] != "NULL"
          && [lsearch -exact $seen $next] < 0} {
        lappend queue $next
      }
    }
  }
  return NULL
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

set chains {}
for {set index 0} {$index < 8} {incr index} {
  lappend chains [trace_chain $index]
}

set scan_cells {}
foreach item $new_cells {
  set inst [lindex $item 0]
  if {[$inst findITerm SCD] != "NULL"} {
    lappend scan_cells $inst
  }
}
if {[llength $scan_cells]} {
  set sx 0
  set sy 0
  foreach inst $scan_cells {
    lassign [location_of $inst] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $scan_cells]}]
  set cy [expr {$sy / [llength $scan_cells]}]
  set best {}
  set best_distance inf
  for {set index 0} {$index < 7} {incr index} {
    set flops [lindex $chains $index]
    for {set position 1} {$position < [llength $flops]} {incr position} {
      lassign [location_of [lindex $flops $position]] x y
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance < $best_distance} {
        set best [list $index $position]
        set best_distance $distance
      }
    }
  }
  lassign $best chain position
  set after [lindex $chains $chain $position]
  set net [[$after findITerm SCD] getNet]
  foreach inst $scan_cells {
    connect $inst SCD $net
    set net [[$inst findITerm Q] getNet]
  }
  connect $after SCD $net
  note "[llength $scan_cells] registers joined chain $chain ahead of [$after getName], [format %.1f [expr {$best_distance / 1000.0}]] um away"
}

# slew and load of the changed nets
# Every start cell and unchanged net is under dont_touch, so the repair
# buffers and sizes only what the ECO made or touched.
set new_names [lmap item $new_cells {[lindex $item 0] getName}]
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_sdc $::env(ECO_SDC)
source $::env(ECO_LAYER_RC)
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# cells that the repair made join the new cells, with their nets
set placed_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] || [string match ECO_FILL_* [$inst getName]]} {
    continue
  }
  lappend placed_cells $inst
  if {[lsearch -exact $new_names [$inst getName]] < 0} {
    puts $report "repair added [$inst getName] [[$inst getMaster] getName]"
  }
}
foreach inst $placed_cells {
  foreach iterm [$inst getITerms] {
    if {[set net [$iterm getNet]] != "NULL" && ![$net isSpecial]} {
      touch $net
    }
  }
}
note "[expr {[llength $placed_cells] - [llength $new_cells]}] buffers added by the repair"

# new cells in free sites
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__fill_\d+$} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y fills} $fill_rows {
  dict set fill_rows $y [lsort -integer -index 0 $fills]
}

foreach inst $placed_cells {
  lassign [location_of $inst] x y
  set distance [place_in_fill $inst $x $y]
  puts $report "placed [$inst getName] [[$inst getMaster] getName] at [$inst getLocation] [$inst getOrient], [format %.1f $distance] um from its target"
}
note "[llength $placed_cells] cells placed, [llength $removed_fill] fill cells removed, [llength $added_fill] added"

# diodes that the router asked for in earlier rounds
set diode_count 0
set wanted [open $::env(ECO_DIODES)]
foreach line [split [string trim [read $wanted]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line net_name x y
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    error "diode wanted on $net_name, which is not in the block"
  }
  set diode [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__diode_2] "ECO_DIODE_$diode_count"]
  incr diode_count
  place_in_fill $diode $x $y
  connect $diode DIODE $net
  puts $report "diode [$diode getName] on $net_name at [$diode getLocation]"
}
close $wanted
note "$diode_count diodes placed"

set names [open $::env(ECO_CELLS) w]
foreach inst $placed_cells {
  puts $names [$inst getName]
}
foreach inst [$block getInsts] {
  if {[string match ECO_DIODE_* [$inst getName]]} {
    puts $names [$inst getName]
  }
}
close $names

set chain_report [open $::env(ECO_CHAINS) w]
for {set index 0} {$index < 8} {incr index} {
  set flops [trace_chain $index]
  set clock [expr {$index < 7 ? "clk" : "hclk"}]
  puts $chain_report "chain $index clock $clock length [llength $flops] from [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
}
close $chain_report

# supplies of the new cells, as the grid connects every cell
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect

# start cells as they were, new cells placed
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setPlacementStatus [dict get $start_status [$inst getName]]
  }
}

# changed nets are routed again
# A start net that kept every pin keeps its wires too, and the router only
# adds the way to its new pins; this holds the clock net that feeds the new
# gate to its released route. Every other changed net loses its wires.
set names [open $::env(ECO_NETS) w]
set kept_wires 0
dict for {name net} $changed_nets {
  puts $names $name
  if {[$net getWire] == "NULL"} {
    continue
  }
  set kept [dict exists $start_pins $name]
  if {$kept} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    foreach pin [dict get $start_pins $name] {
      if {[lsearch -exact $pins $pin] < 0} {
        set kept 0
        break
      }
    }
  }
  if {$kept} {
    incr kept_wires
    puts $report "kept wires $name"
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
close $names
note "[dict size $changed_nets] nets to route, $kept_wires of them with their released wires kept"

# metal fill, which new wires would cross, is made again after routing
set fills [$block getFills]
foreach fill $fills {
  odb::dbFill_destroy $fill
}
note "[llength $fills] metal fill shapes removed"

puts $report "removed fill [join $removed_fill { }]"
puts $report "added fill [join $added_fill { }]"
puts $report "swept cells [join $swept { }]"
close $report
write_db $::env(ECO_OUT_DB)
write_def $::env(ECO_OUT_DEF)
