# after detailed routing: release 1.2's sizing of the clk tree on the routed
# wires, then every free spare output opened again where other nets shut
# it in
# The met1 blockage over a free output keeps the contact's met1 free, but
# another net can still take the met2 track above it and ring the blockage
# on met1 (spare_251_nor2_2_1/Y, run h02). A met2 blockage over every free
# output before routing cured that but changed the routes enough to take
# the skew figure from 0.437 to 0.521 ns (run h04). Here, once the routes
# stand, each blockage is tested as the spare inventory tests a pin: a via
# to met2 fits over one of its spots, or at the next met2 track on either
# side with a met1 run to it. Where none fits, the signal nets that block
# those places, clock nets aside, are routed again with a met2 blockage over
# the blockage's middle spot.
source [file join [file dirname [info script]] .. rel12 detail_route.tcl]
source [file join [file dirname [info script]] spares.tcl]

proc open_bins {x0 y0 x1 y1} {
  set keys {}
  for {set column [expr {$x0 / $::open_bin}]} {$column <= $x1 / $::open_bin} {incr column} {
    for {set row [expr {$y0 / $::open_bin}]} {$row <= $y1 / $::open_bin} {incr row} {
      lappend keys "$column $row"
    }
  }
  return $keys
}

proc open_add {layer x0 y0 x1 y1 owner} {
  if {$layer ni {met1 met2}} {
    return
  }
  foreach key [open_bins $x0 $y0 $x1 $y1] {
    if {[dict exists $::open_near $key]} {
      dict lappend ::open_shapes "$layer $key" [list $x0 $y0 $x1 $y1 $owner]
    }
  }
}

# the owners of shapes on a layer within spacing of a box
proc open_blockers {layer x0 y0 x1 y1} {
  set space 140
  set owners {}
  foreach key [open_bins [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}]] {
    if {![dict exists $::open_shapes "$layer $key"]} {
      continue
    }
    foreach shape [dict get $::open_shapes "$layer $key"] {
      lassign $shape sx0 sy0 sx1 sy1 owner
      if {$sx0 < $x1 + $space && $x0 < $sx1 + $space && $sy0 < $y1 + $space && $y0 < $sy1 + $space} {
        lappend owners $owner
      }
    }
  }
  return [lsort -unique $owners]
}

# owners in the way of a via from met1 to met2 at a place
proc open_via {x y} {
  return [lsort -unique [concat [open_blockers met1 [expr {$x - 160}] [expr {$y - 130}] [expr {$x + 160}] [expr {$y + 130}]] \
    [open_blockers met2 [expr {$x - 130}] [expr {$y - 160}] [expr {$x + 130}] [expr {$y + 160}]]]]
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set metal2 [$tech findLayer met2]
set pitch_x [[$tech findLayer li1] getPitchX]
set pitch_y [[$tech findLayer met1] getPitchY]
set ::open_bin 5000

# the blockages over free outputs, with the spots under each
set pins {}
set ::open_near [dict create]
set obstructions [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[[$box getTechLayer] getName] eq "met1" ? $box : [continue]}
}]
foreach inst [spare_insts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} {
      continue
    }
    set cell [$iterm getBBox]
    foreach box $obstructions {
      if {[$box xMin] >= [$cell xMax] || [$box xMax] <= [$cell xMin] || [$box yMin] >= [$cell yMax]
          || [$box yMax] <= [$cell yMin]} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set spots {}
      for {set y [expr {[$box yMin] + 130}]} {$y <= [$box yMax] - 130} {incr y $pitch_y} {
        lappend spots $y
      }
      lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $x $spots]
      foreach key [open_bins [expr {$x - 3 * $pitch_x}] [expr {[$box yMin] - 1000}] [expr {$x + 3 * $pitch_x}] \
          [expr {[$box yMax] + 1000}]] {
        dict set ::open_near $key 1
      }
    }
  }
}

# met1 and met2 of every net near them
set ::open_shapes [dict create]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          open_add [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $name
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire == "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via == "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] vx vy
        foreach vbox [$via getBoxes] {
          if {[$vbox getTechLayer] != "NULL"} {
            open_add [[$vbox getTechLayer] getName] [expr {$vx + [$vbox xMin]}] [expr {$vy + [$vbox yMin]}] \
              [expr {$vx + [$vbox xMax]}] [expr {$vy + [$vbox yMax]}] $name
          }
        }
      } else {
        open_add [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
      }
    }
  }
}

# pins without a way up
set shut {}
set reroute [dict create]
foreach entry $pins {
  lassign $entry name x spots
  set owners {}
  set open 0
  foreach y $spots {
    set here [open_via $x $y]
    if {$here eq {}} {
      set open 1
      break
    }
    lappend owners {*}$here
    foreach step [list -$pitch_x $pitch_x] {
      set run [open_blockers met1 [expr {min($x, $x + $step) - 70}] [expr {$y - 70}] [expr {max($x, $x + $step) + 70}] \
        [expr {$y + 70}]]
      set side [open_via [expr {$x + $step}] $y]
      if {$run eq {} && $side eq {}} {
        set open 1
        break
      }
      lappend owners {*}$run {*}$side
    }
    if {$open} {
      break
    }
  }
  if {$open} {
    continue
  }
  set middle [lindex $spots [expr {[llength $spots] / 2}]]
  lappend shut [list $name $x $middle]
  foreach owner [lsort -unique $owners] {
    set net [$block findNet $owner]
    if {$net == "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [string match clock_* $owner]} {
      continue
    }
    dict set reroute $owner $net
  }
}
puts "spares: [llength $shut] free output pins shut in after routing: [lmap item [lrange $shut 0 7] {lindex $item 0}]"
if {[llength $shut] > 0} {
  foreach item $shut {
    lassign $item name x y
    odb::dbObstruction_create $block $metal2 [expr {$x - 130}] [expr {$y - 160}] [expr {$x + 130}] [expr {$y + 160}]
  }
  global_route -start_incremental
  dict for {name net} $reroute {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "spares: [dict size $reroute] nets routed again around them: [lrange [dict keys $reroute] 0 7]"
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc_spares.rpt] -droute_end_iter 64 -verbose 1
}
