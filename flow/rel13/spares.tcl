source [file join [file dirname [info script]] .. macro_query.tcl]
source [file join [file dirname [info script]] .. rel12 clock_query.tcl]

# every standard cell within SPARE_COVER_UM of a group's centre when the
# groups are placed, and every point of the rows within SPARE_ROW_COVER_UM
# (0 leaves the rows out), for the buffers that repair and the clock tree
# step add later where no cell stands yet; the margins below 100 um are for
# what legalization and those steps move
if {![info exists ::env(SPARE_COVER_UM)]} {
  set ::env(SPARE_COVER_UM) 86
}
if {![info exists ::env(SPARE_ROW_COVER_UM)]} {
  set ::env(SPARE_ROW_COVER_UM) 88
}

# a group's two rows, west to east
set ::spare_rows {
  {sdfrtp_1 mux2_2 buf_4 diode_2}
  {inv_2 inv_2 nand2_2 nand2_2 conb_1 nor2_2 nor2_2 a21oi_2 o21ai_2}
}

proc spare_insts {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match spare_* [$inst getName]] ? $inst : [continue]}
  }]
}

proc spare_signal_mterms {master} {
  return [lmap mterm [$master getMTerms] {
    expr {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {VPB VNB} ? [continue] : $mterm}
  }]
}

proc spare_box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a point off the rows, such as a cell that global placement left over a
# memory, taken to the nearest point of a row, where legalization will
# put it
proc spare_on_rows {x y} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  if {![info exists ::spare_row_spans]} {
    set ::spare_row_spans [dict create]
    foreach row [$block getRows] {
      set box [$row getBBox]
      dict lappend ::spare_row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set ::spare_row_bottom [tcl::mathfunc::min {*}[dict keys $::spare_row_spans]]
  }
  set bottom [expr {$::spare_row_bottom + ($y - $::spare_row_bottom) / $height * $height}]
  if {[dict exists $::spare_row_spans $bottom]} {
    foreach span [dict get $::spare_row_spans $bottom] {
      if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
        return [list $x $y]
      }
    }
  }
  set best {}
  dict for {bottom spans} $::spare_row_spans {
    set row_y [expr {$bottom + $height / 2}]
    foreach span $spans {
      lassign $span x0 x1
      set row_x [expr {min(max($x, $x0), $x1)}]
      set distance [expr {hypot(double($row_x) - $x, double($row_y) - $y)}]
      if {$best == {} || $distance < [lindex $best 0]} {
        set best [list $distance $row_x $row_y]
      }
    }
  }
  return [lrange $best 1 2]
}

# centres of the cells with signal pins; taps, fill and decap have none
proc spare_logic_points {} {
  set logic [dict create]
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {![dict exists $logic [$master getName]]} {
      dict set logic [$master getName] [expr {[llength [spare_signal_mterms $master]] > 0}]
    }
    if {[dict get $logic [$master getName]]} {
      lappend points [spare_on_rows {*}[spare_box_centre [$inst getBBox]]]
    }
  }
  return $points
}

# points every 10 um on the rows, for the buffers that repair and the clock
# tree step put later where no cell stands yet
proc spare_row_points {} {
  set step [expr {10 * [dbu_per_micron]}]
  set spans [dict create]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend spans [expr {[$box yMin] / $step}] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
  set points {}
  dict for {band boxes} $spans {
    set xs {}
    foreach box $boxes {
      lassign $box x0 x1 y0 y1
      for {set x [expr {($x0 / $step + 1) * $step}]} {$x < $x1} {incr x $step} {
        lappend xs $x
      }
    }
    foreach x [lsort -unique -integer $xs] {
      lappend points [list $x [expr {$band * $step + $step / 2}]]
    }
  }
  return $points
}

proc spare_centre {insts} {
  set xs 0.0
  set ys 0.0
  foreach inst $insts {
    lassign [spare_box_centre [$inst getBBox]] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {round($xs / [llength $insts])}] [expr {round($ys / [llength $insts])}]]
}

proc spare_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input == "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input == "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [expr {$net == "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}]
}

# a point moved 20 um clear of the memories, to the nearest side with room,
# as beside_macros does with the boxes taken once
proc spare_beside {x y} {
  if {![info exists ::spare_macro_boxes]} {
    set ::spare_macro_boxes [lmap macro [block_macros] {
      set box [$macro getBBox]
      list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
  }
  set margin [expr {20 * [dbu_per_micron]}]
  set core [[ord::get_db_block] getCoreArea]
  foreach box $::spare_macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x <= $x0 - $margin || $x >= $x1 + $margin || $y <= $y0 - $margin || $y >= $y1 + $margin} {
      continue
    }
    set options {}
    foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
        [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] || $cx > [$core xMax] || $cy < [$core yMin] || $cy > [$core yMax]} {
        continue
      }
      set clear 1
      foreach other $::spare_macro_boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$cx > $ox0 - $margin && $cx < $ox1 + $margin && $cy > $oy0 - $margin && $cy < $oy1 + $margin} {
          set clear 0
        }
      }
      if {$clear} {
        lappend options [list [expr {abs($cx - $x) + abs($cy - $y)}] $cx $cy]
      }
    }
    if {[llength $options] == 0} {
      return {}
    }
    lassign [lindex [lsort -real -index 0 $options] 0] distance x y
  }
  return [list $x $y]
}

# the quantizer's logic, that is all cells fed by its registers up to the
# next register, since synthesis keeps no unit name on logic
proc spare_cone {registers} {
  set seen [dict create]
  set cells {}
  set front $registers
  while {[llength $front] > 0} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
          continue
        }
        foreach load [input_loads [$iterm getNet]] {
          set cell [$load getInst]
          if {[dict exists $seen $cell] || [[$cell getMaster] isBlock] || [is_register $cell]} {
            continue
          }
          dict set seen $cell 1
          lappend cells $cell
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return $cells
}

# data pin centres of each memory face whose read data is taken
proc spare_read_faces {} {
  set faces [dict create]
  foreach macro [block_macros] {
    foreach iterm [$macro getITerms] {
      if {![regexp {^dout\d+\[} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL"
          || [llength [[$iterm getNet] getITerms]] < 2} {
        continue
      }
      dict lappend faces [list $macro [pin_face $macro $iterm]] [pin_center $iterm]
    }
  }
  return $faces
}

# where the clock tree step will put the read registers, in the first row
# outside the face under each data pin
proc spare_read_points {} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  set points {}
  dict for {key centres} [spare_read_faces] {
    lassign $key macro face
    if {$face ni {south north}} {
      continue
    }
    set y [expr {[row_outside $macro $face] + $height / 2}]
    foreach centre $centres {
      lappend points [list [lindex $centre 0] $y]
    }
  }
  return $points
}

# groups of their own: each read face of a memory, then the units
proc spare_required_sites {} {
  set block [ord::get_db_block]
  set dbu [dbu_per_micron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set sites {}

  # four rows out, past the rows that the clock tree step gives the read
  # registers in front of the data pins
  dict for {key centres} [spare_read_faces] {
    lassign $key macro face
    set box [$macro getBBox]
    set x [expr {round([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 0}]] / double([llength $centres]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap centre $centres {lindex $centre 1}]] / double([llength $centres]))}]
    switch $face {
      south {set y [expr {[row_outside $macro south] - 4 * $row_height}]}
      north {set y [expr {[row_outside $macro north] + 4 * $row_height}]}
      west {set x [expr {[$box xMin] - 20 * $dbu}]}
      east {set x [expr {[$box xMax] + 20 * $dbu}]}
    }
    lappend sites [list $x $y "read face $face of [$macro getName]"]
  }

  set units [dict create window {} ingress {} config {} fifo_clk {} fifo_hclk {} quantizer {}]
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [$inst getName]
    if {[string match u_window.* $name]} {
      dict lappend units window $inst
    } elseif {[string match u_ingress.* $name]} {
      dict lappend units ingress $inst
    } elseif {[string match u_config.* $name] && ![string match u_config.u_status_sram.* $name]} {
      dict lappend units config $inst
    } elseif {[string match u_fifo.* $name]} {
      set clock [spare_clock_port [$inst findITerm CLK]]
      if {$clock ni {clk hclk}} {
        error "spares: no clk or hclk found behind $name"
      }
      dict lappend units fifo_$clock $inst
    } elseif {[string match u_dither.* $name]} {
      dict lappend units quantizer $inst
    }
  }
  dict set units quantizer [spare_cone [dict get $units quantizer]]
  dict for {unit insts} $units {
    if {[llength $insts] == 0} {
      error "spares: no cells found for the $unit group"
    }
    set place [spare_beside {*}[spare_centre $insts]]
    if {$place == {}} {
      error "spares: no room clear of the memories for the $unit group"
    }
    lappend sites [list {*}$place $unit]
  }
  return $sites
}

# further groups until every point is within its radius: each must reach
# the point left farthest out, and of the spots on a 20 um grid clear of the
# memories within that reach it takes the one that reaches most uncovered
# points, counted in bins of 10 um; then groups that no point needs are
# dropped
proc spare_cover {points sites} {
  set bin [expr {10 * [dbu_per_micron]}]
  set limits [lmap point $points {expr {double([lindex $point 2]) ** 2}}]
  set widest [tcl::mathfunc::max {*}$limits]
  set reach [expr {int(sqrt($widest) / $bin) + 1}]
  set offsets {}
  for {set dx -$reach} {$dx <= $reach} {incr dx} {
    for {set dy -$reach} {$dy <= $reach} {incr dy} {
      if {double($dx * $dx + $dy * $dy) * $bin * $bin <= $widest} {
        lappend offsets [list $dx $dy]
      }
    }
  }
  set uncovered [dict create]
  set members [dict create]
  set keys {}
  set index 0
  foreach point $points {
    lassign $point x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    dict incr uncovered $key
    dict lappend members $key $index
    lappend keys $key
    incr index
  }
  set nearest [lmap point $points {expr {inf}}]
  set required [llength $sites]
  set pending $sites
  set sites {}
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] sx sy
    set index 0
    foreach point $points distance $nearest limit $limits {
      set now [expr {(double([lindex $point 0]) - $sx) ** 2 + (double([lindex $point 1]) - $sy) ** 2}]
      if {$now < $distance} {
        if {$distance > $limit && $now <= $limit} {
          dict incr uncovered [lindex $keys $index] -1
        }
        lset nearest $index $now
      }
      incr index
    }
    lappend sites [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $pending] > 0} {
      continue
    }
    if {[llength $sites] > 600} {
      error "spares: cover stopped at [llength $sites] groups"
    }

    set far -1
    set worst 1.0
    set index 0
    foreach distance $nearest limit $limits {
      if {$distance > $worst * $limit} {
        set worst [expr {$distance / $limit}]
        set far $index
      }
      incr index
    }
    if {$far < 0} {
      break
    }
    lassign [lindex $points $far] fx fy
    set far_limit [lindex $limits $far]
    lassign [lindex $keys $far] column row
    set best [list $fx $fy -1]
    foreach offset $offsets {
      lassign $offset dx dy
      set spot_column [expr {$column + $dx}]
      set spot_row [expr {$row + $dy}]
      if {$spot_column % 2 || $spot_row % 2} {
        continue
      }
      set x [expr {$spot_column * $bin + $bin / 2}]
      set y [expr {$spot_row * $bin + $bin / 2}]
      if {(double($x) - $fx) ** 2 + (double($y) - $fy) ** 2 > $far_limit || [spare_beside $x $y] ne [list $x $y]} {
        continue
      }
      set gain 0
      foreach other $offsets {
        set key "[expr {$spot_column + [lindex $other 0]}] [expr {$spot_row + [lindex $other 1]}]"
        if {[dict exists $uncovered $key]} {
          incr gain [dict get $uncovered $key]
        }
      }
      if {$gain > [lindex $best 2]} {
        set best [list $x $y $gain]
      }
    }
    lassign $best x y
    set pending [list [list $x $y [format "cover of the point at (%.0f, %.0f) um" \
      [expr {$fx / double([dbu_per_micron])}] [expr {$fy / double([dbu_per_micron])}]]]]
  }

  # groups that no point needs
  set owners [lmap point $points {list}]
  set number 0
  foreach site $sites {
    lassign $site sx sy
    set column [expr {$sx / $bin}]
    set row [expr {$sy / $bin}]
    for {set dx -$reach} {$dx <= $reach} {incr dx} {
      for {set dy -$reach} {$dy <= $reach} {incr dy} {
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $members $key]} {
          continue
        }
        foreach index [dict get $members $key] {
          set point [lindex $points $index]
          if {(double([lindex $point 0]) - $sx) ** 2 + (double([lindex $point 1]) - $sy) ** 2
              <= [lindex $limits $index]} {
            lset owners $index [linsert [lindex $owners $index] end $number]
          }
        }
      }
    }
    incr number
  }
  set needed [lmap site $sites {expr {0}}]
  set owned [lmap site $sites {list}]
  set index 0
  foreach list $owners {
    foreach number $list {
      lset owned $number [linsert [lindex $owned $number] end $index]
    }
    if {[llength $list] == 1} {
      lset needed $list [expr {[lindex $needed $list] + 1}]
    }
    incr index
  }
  set kept [lmap site $sites {expr {1}}]
  for {set number [expr {[llength $sites] - 1}]} {$number >= $required} {incr number -1} {
    if {[lindex $needed $number] > 0} {
      continue
    }
    lset kept $number 0
    foreach index [lindex $owned $number] {
      set list [lsearch -all -inline -not -exact [lindex $owners $index] $number]
      lset owners $index $list
      if {[llength $list] == 1} {
        lset needed $list [expr {[lindex $needed $list] + 1}]
      }
    }
  }
  return [lmap site $sites keep $kept {
    if {!$keep} {
      continue
    }
    set site
  }]
}

# nearest row segment at a height that spans x
proc spare_row {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set gap [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}]
    if {$best == {} || $gap < [lindex $best 0]} {
      set best [list $gap $row]
    }
  }
  return [lindex $best 1]
}

# a group in a region belongs to that region's group, since legalization
# keeps other cells out of it
proc spare_group {number x y} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set row [spare_row $x $y]
  set row_height [[$row getSite] getHeight]
  set upper [spare_row $x [expr {[[$row getBBox] yMin] + $row_height}]]
  if {[[$upper getBBox] yMin] != [[$row getBBox] yMin] + $row_height} {
    set upper [spare_row $x [expr {[[$row getBBox] yMin] - $row_height}]]
  }
  set members NULL
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set members [lindex [$region getGroups] 0]
      }
    }
  }
  set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] spare_${number}_conb_1_1]
  set net [odb::dbNet_create $block spare_${number}_tie]
  [$tie findITerm LO] connect $net
  set counts [dict create conb_1 1]
  set insts {}
  foreach kinds $::spare_rows segment [list $row $upper] {
    set site [[$segment getSite] getWidth]
    set width 0
    foreach kind $kinds {
      incr width [[$db findMaster sky130_fd_sc_hd__$kind] getWidth]
    }
    set origin [lindex [$segment getOrigin] 0]
    set left [expr {$origin + max(0, round(($x - $width / 2 - $origin) / double($site))) * $site}]
    foreach kind $kinds {
      if {$kind eq "conb_1"} {
        set inst $tie
        set left [expr {$left + $site}]
      } else {
        dict incr counts $kind
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$kind] \
          spare_${number}_${kind}_[dict get $counts $kind]]
        foreach mterm [spare_signal_mterms [$inst getMaster]] {
          if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
          }
        }
      }
      if {$members != "NULL"} {
        $members addInst $inst
      }
      $inst setOrient [$segment getOrient]
      $inst setLocation $left [[$segment getBBox] yMin]
      $inst setPlacementStatus PLACED
      if {$kind ne "sdfrtp_1"} {
        $inst setDoNotTouch 1
      }
      dict set ::spare_planned [$inst getName] [list $left [[$segment getBBox] yMin]]
      set left [expr {$left + [[$inst getMaster] getWidth] + ($kind eq "conb_1" ? $site : 0)}]
      lappend insts $inst
    }
  }
  $net setDoNotTouch 1
  return $insts
}

proc spare_insert {} {
  set dbu [dbu_per_micron]
  set points [spare_logic_points]
  set cell_radius [expr {$::env(SPARE_COVER_UM) * $dbu}]
  set row_radius [expr {$::env(SPARE_ROW_COVER_UM) * $dbu}]
  set targets [lmap point [concat $points [spare_read_points]] {list {*}$point $cell_radius}]
  if {$row_radius > 0} {
    lappend targets {*}[lmap point [spare_row_points] {list {*}$point $row_radius}]
  }
  set sites [spare_cover $targets [spare_required_sites]]
  set ::spare_planned [dict create]
  set area 0
  set number 0
  foreach site $sites {
    lassign $site x y reason
    foreach inst [spare_group [incr number] $x $y] {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "spares: group %d at (%.0f, %.0f) um, %s" $number [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}] $reason]
  }

  # supplies as pdn.tcl connects the other cells
  global_connect

  set core [[ord::get_db_block] getCoreArea]
  puts [format "spares: %d groups, %d cells, %.0f um2 (%.3f%% of the core), %d logic cells within %s um and the rows\
    within %s um" $number [dict size $::spare_planned] $area \
    [expr {100.0 * $area / ([$core dx] / double($dbu)) / ([$core dy] / double($dbu))}] \
    [llength $points] $::env(SPARE_COVER_UM) $::env(SPARE_ROW_COVER_UM)]
}

# held where detailed placement legalized them, so that no later
# legalization moves them
proc spare_hold {} {
  set dbu [dbu_per_micron]
  set worst {}
  set count 0
  foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
    incr count
    if {![info exists ::spare_planned] || ![dict exists $::spare_planned [$inst getName]]} {
      continue
    }
    lassign [dict get $::spare_planned [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set distance [expr {hypot($lx - $x, $ly - $y) / $dbu}]
    if {$worst == {} || $distance > [lindex $worst 0]} {
      set worst [list $distance [$inst getName]]
    }
  }
  puts [format "spares: %d cells held, legalization moved them by up to %.1f um (%s)" $count \
    [lindex $worst 0] [lindex $worst 1]]
}

# pin shapes of an instance on one layer, placed
proc spare_shapes {inst mterms layer} {
  set box [$inst getBBox]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set boxes {}
  if {$mterms eq "obstructions"} {
    set boxes [$master getObstructions]
  } else {
    foreach mterm $mterms {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
  }
  set rects {}
  foreach shape $boxes {
    if {[$shape getTechLayer] == "NULL" || [[$shape getTechLayer] getName] ne $layer} {
      continue
    }
    set x0 [expr {$flip_x ? $width - [$shape xMax] : [$shape xMin]}]
    set x1 [expr {$flip_x ? $width - [$shape xMin] : [$shape xMax]}]
    set y0 [expr {$flip_y ? $height - [$shape yMax] : [$shape yMin]}]
    set y1 [expr {$flip_y ? $height - [$shape yMin] : [$shape yMax]}]
    lappend rects [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
      [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
  }
  return $rects
}

proc spare_gap {rect x0 y0 x1 y1} {
  lassign $rect rx0 ry0 rx1 ry1
  return [expr {max($rx0 - $x1, $x0 - $rx1, $ry0 - $y1, $y0 - $ry1)}]
}

# met1 over each free output pin: the longest run of access spots in one
# column of the pin, where an mcon fits its li1 on the track grid and the
# met1 of a later contact and via (0.32 x 0.26 um) keeps its spacing to the
# cell's own met1 and 0.2 um to the li1 of its wired pins, so that the
# router can still reach those
proc spare_blockages {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set metal1 [$tech findLayer met1]
  set local [$tech findLayer li1]
  set spacing [$metal1 getSpacing]
  set half_x 160
  set half_y 130
  set pitch_x [$local getPitchX]
  set offset_x [$local getOffsetX]
  set pitch_y [$metal1 getPitchY]
  set offset_y [$metal1 getOffsetY]
  set count 0
  set tight {}
  foreach inst [spare_insts] {
    set wired {}
    set free {}
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {$mterm ni [spare_signal_mterms [$inst getMaster]]} {
        continue
      }
      if {[$iterm getNet] != "NULL"} {
        lappend wired $mterm
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        lappend free $mterm
      }
    }
    set keep_out {}
    foreach rect [spare_shapes $inst $wired li1] {
      lappend keep_out [list $rect 200]
    }
    foreach rect [concat [spare_shapes $inst obstructions met1] [spare_shapes $inst [[$inst getMaster] getMTerms] met1]] {
      lappend keep_out [list $rect $spacing]
    }
    foreach mterm $free {
      set columns [dict create]
      foreach rect [spare_shapes $inst [list $mterm] li1] {
        lassign $rect x0 y0 x1 y1
        set first_x [expr {$offset_x + int(ceil(($x0 + 85 - $offset_x) / double($pitch_x))) * $pitch_x}]
        set first_y [expr {$offset_y + int(ceil(($y0 + 85 - $offset_y) / double($pitch_y))) * $pitch_y}]
        for {set x $first_x} {$x + 85 <= $x1} {incr x $pitch_x} {
          for {set y $first_y} {$y + 85 <= $y1} {incr y $pitch_y} {
            set clear inf
            foreach entry $keep_out {
              lassign $entry shape need
              set gap [spare_gap $shape [expr {$x - $half_x}] [expr {$y - $half_y}] \
                [expr {$x + $half_x}] [expr {$y + $half_y}]]
              set clear [expr {min($clear, $gap - $need)}]
            }
            dict set columns $x $y $clear
          }
        }
      }

      # longest run of spots clear of the wired pins in one column
      set best {}
      set closest {}
      dict for {x spots} $columns {
        set run {}
        foreach y [lsort -integer [dict keys $spots]] {
          set clear [dict get $spots $y]
          if {$closest == {} || $clear > [lindex $closest 0]} {
            set closest [list $clear $x $y]
          }
          if {$clear < 0} {
            set run {}
            continue
          }
          if {[llength $run] > 0 && $y - [lindex $run end] != $pitch_y} {
            set run {}
          }
          lappend run $y
          if {$best == {} || [llength $run] > [llength [lindex $best 1]]} {
            set best [list $x $run]
          }
        }
      }
      if {$best == {}} {
        if {$closest == {}} {
          error "spares: no access spot on [$inst getName]/[$mterm getName]"
        }
        lassign $closest clear x y
        set best [list $x [list $y]]
        lappend tight [$inst getName]/[$mterm getName]
      }
      lassign $best x run
      odb::dbObstruction_create $block $metal1 [expr {$x - $half_x}] [expr {[lindex $run 0] - $half_y}] \
        [expr {$x + $half_x}] [expr {[lindex $run end] + $half_y}]
      incr count
    }
  }
  puts "spares: $count met1 blockages over free output pins, [llength $tight] of them on a spot short of\
    its clearances: [lrange $tight 0 7]"
}
