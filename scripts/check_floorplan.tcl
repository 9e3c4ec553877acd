set failures 0
proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_NETLIST CHECK_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_NETLIST) $::env(CHECK_CONFIG)] {
  if {![file readable $path]} {
    puts "FAIL setup: cannot read $path"
    exit 1
  }
}

# flow settings
set settings [dict create]
set handle [open $::env(CHECK_CONFIG)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return "(unset)"
  }
  return [dict get $settings $name]
}
verdict [expr {[setting CORE_UTILIZATION] == 46}] utilization_setting "CORE_UTILIZATION [setting CORE_UTILIZATION]"
verdict [expr {[setting CORE_ASPECT_RATIO] == 0.5}] aspect_setting "CORE_ASPECT_RATIO [setting CORE_ASPECT_RATIO]"
set signal_layers {met1 met2 met3 met4}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V} {
  verdict [expr {[setting $name] in $signal_layers}] routing_layers "$name [setting $name]"
}
verdict [expr {[setting MIN_ROUTING_LAYER] == "met1" && [setting MAX_ROUTING_LAYER] == "met4"}] \
  routing_layers "signals on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
verdict [expr {[string is double -strict $halo_x] && [string is double -strict $halo_y]}] halo_setting \
  "MACRO_PLACE_HALO [setting MACRO_PLACE_HALO]"

# layout
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}
puts "die [um [$die dx]] x [um [$die dy]] um, core [um [$core xMin]] [um [$core yMin]]\
  [um [$core xMax]] [um [$core yMax]] um"
verdict [expr {abs([$die dx] - 2 * [$die dy]) <= 2}] outline "die [um [$die dx]] by [um [$die dy]] um"

# starting utilization from the synthesized netlist
set area 0.0
set cells 0
set handle [open $::env(CHECK_NETLIST)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(} $line -> cell]} {
    set master [$db findMaster $cell]
    if {$master != "NULL"} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr cells
    }
  }
}
close $handle
set utilization [expr {100.0 * $area / (double([$core dx]) * [$core dy])}]
verdict [expr {$cells > 0 && abs($utilization - 46.0) <= 0.5}] utilization \
  "[format %.2f $utilization]% of the core from $cells cells of the netlist"

# memories
source [file join [file dirname [info script]] .. flow macro_query.tcl]
set curves [curve_macros]
set site_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [concat $curves [list [status_macro] [tile_macro]]] {
  set box [$inst getBBox]
  puts "memory [$inst getName] at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]"
  verdict [expr {[snap_top_down [$box yMax]] == [$box yMax]}] memory_grid \
    "[$inst getName] top edge at [um [$box yMax]] um"
}
foreach first {0 4} orient {R0 MX} {
  for {set column $first} {$column < $first + 4} {incr column} {
    set inst [lindex $curves $column]
    set box [$inst getBBox]
    verdict [expr {[$inst getOrient] == $orient}] orientation "column $column is [$inst getOrient]"
    if {$orient == "R0"} {
      set inner [expr {[$core yMax] - [$box yMax]}]
      set outer [expr {[$die yMax] - [$box yMax]}]
    } else {
      set inner [expr {[$box yMin] - [$core yMin]}]
      set outer [expr {[$box yMin] - [$die yMin]}]
    }
    verdict [expr {$inner >= 0 && $inner < $site_height}] flush "column $column [um $inner] um from the core edge"
    verdict [expr {$outer >= 15 * $dbu}] outer_margin "column $column [um $outer] um from the die edge"
    if {$column > $first} {
      set previous [[lindex $curves [expr {$column - 1}]] getBBox]
      set gap [expr {[$box xMin] - [$previous xMax]}]
      set least [expr {$column - $first == 2 ? 200 : 60}]
      verdict [expr {$gap >= $least * $dbu}] spacing "columns [expr {$column - 1}] and $column [um $gap] um apart"
    }
  }
}
lassign [bus_channel] channel_west channel_east
set south_channel [list [[lindex $curves 5] getBBox] [[lindex $curves 6] getBBox]]
verdict [expr {[[lindex $south_channel 0] xMax] == $channel_west && [[lindex $south_channel 1] xMin] == $channel_east}] \
  channel "bus channel [um $channel_west] to [um $channel_east] um in both rows"
set spine_bottom [[[lindex $curves 4] getBBox] yMax]
set spine_top [[[lindex $curves 0] getBBox] yMin]
foreach inst [list [status_macro] [tile_macro]] side {west east} {
  set box [$inst getBBox]
  set room [list [expr {[$box yMin] - $spine_bottom}] [expr {$spine_top - [$box yMax]}]]
  if {$side == "west"} {
    lappend room [expr {[$box xMin] - [$core xMin]}] [expr {$channel_west - [$box xMax]}]
  } else {
    lappend room [expr {[$box xMin] - $channel_east}] [expr {[$core xMax] - [$box xMax]}]
  }
  verdict [expr {[$inst getOrient] == "R0" && [tcl::mathfunc::min {*}$room] >= 100 * $dbu}] spine \
    "[$inst getName] [$inst getOrient], room [lmap value $room {um $value}] um"
}

# macro places and orientation against a reference layout, when one is given
if {[info exists ::env(CHECK_MACROS_FROM)] && $::env(CHECK_MACROS_FROM) ne ""} {
  set reference [dict create]
  set handle [open $::env(CHECK_MACROS_FROM)]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(sky130_sram_\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
        $line -> name master x y orient]} {
      dict set reference [string map {\\ {}} $name] [list $master $x $y $orient]
    }
  }
  close $handle
  verdict [expr {[dict size $reference] == [llength [block_macros]]}] macro_reference \
    "[dict size $reference] memories in $::env(CHECK_MACROS_FROM), [llength [block_macros]] here"
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  foreach inst [block_macros] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $reference $name]} {
      verdict 0 macro_place "$name is not in the reference"
      continue
    }
    lassign [dict get $reference $name] master x y orient
    lassign [$inst getLocation] ix iy
    set expected [expr {[dict exists $orients $orient] ? [dict get $orients $orient] : $orient}]
    verdict [expr {$master eq [[$inst getMaster] getName] && $x == $ix && $y == $iy && $expected eq [$inst getOrient]}] \
      macro_place "$name at [um $ix] [um $iy] [$inst getOrient], reference [um $x] [um $y] $orient"
  }
}

# keep-outs
set halos {}
foreach inst [block_macros] {
  set box [$inst getBBox]
  lappend halos [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
                      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
}
set intruders 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  foreach halo $halos {
    lassign $halo x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
    }
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced cells unplaced"
verdict [expr {$intruders == 0}] keep_out "$intruders cells within the memory halo"
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
foreach first {0 4} {
  for {set column $first} {$column < $first + 3} {incr column} {
    set west [[lindex $curves $column] getBBox]
    set east [[lindex $curves [expr {$column + 1}]] getBBox]
    set covered 0
    foreach box $soft {
      if {[$box xMin] <= [$west xMax] && [$box xMax] >= [$east xMin]
          && [$box yMin] <= [$west yMin] && [$box yMax] >= [$west yMax]} {
        set covered 1
      }
    }
    verdict $covered channel_blockage "channel east of column $column"
  }
}
# supply shapes may pass the core edge by the half width of a rail
set outside 0
set reach $dbu
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMin] < [$core xMin] - $reach || [$wire xMax] > [$core xMax] + $reach
          || [$wire yMin] < [$core yMin] - $reach || [$wire yMax] > [$core yMax] + $reach} {
        incr outside
      }
    }
  }
}
verdict [expr {$outside == 0}] margin_free "$outside supply shapes between core and die"

# power grid
set layers [dict create]
set crossed [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      # pads inside via stacks are no straps
      if {[$wire isVia] || max([$wire getDX], [$wire getDY]) < 10 * $dbu} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      dict incr layers $layer
      if {$layer == "met5"} {
        foreach inst [block_macros] {
          set box [$inst getBBox]
          if {[$wire xMin] <= [$box xMin] && [$wire xMax] >= [$box xMax]
              && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
            dict set crossed $inst 1
          }
        }
      }
    }
  }
}
verdict [expr {[lsort [dict keys $layers]] == {met1 met4 met5}}] grid_layers "supply straps on [lsort [dict keys $layers]]"
foreach inst [block_macros] {
  set joined 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      set joined 0
    }
  }
  verdict [expr {[dict exists $crossed $inst] && $joined}] memory_supply \
    "[$inst getName] crossed by met5 straps, supplies [expr {$joined ? "joined" : "open"}]"
}

# pins
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni $signal_layers} {
    lappend wrong "$name on $layer"
  }
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  if {[string match px_* $name] || [string match scan_* $name] || $name == "rst_n"} {
    set want west
  } elseif {[string match hd_* $name] || [string match st_* $name] || $name in {hclk hrst_n}} {
    set want east
  } elseif {[string match wf_in* $name] || $name == "clk"} {
    set want north
  } elseif {[string match wf_out* $name]} {
    set want south
  } else {
    set want "no edge"
  }
  if {$edge != $want} {
    lappend wrong "$name on $edge, not $want"
  }
  set centre([string map {\\ {}} $name]) [expr {([$box xMin] + [$box xMax]) / 2}]
}
verdict [expr {[llength $wrong] == 0}] pin_sides "[llength $wrong] misplaced: [lrange $wrong 0 5]"
set order_faults {}
set pitches {}
for {set bit 0} {$bit < 129} {incr bit} {
  foreach port {wf_in wf_out} {
    if {![info exists centre($port\[$bit\])]} {
      lappend order_faults "$port\[$bit\] missing"
      set centre($port\[$bit\]) 0
    }
  }
  set x $centre(wf_in\[$bit\])
  if {$x != $centre(wf_out\[$bit\])} {
    lappend order_faults "bit $bit at [um $x] and [um $centre(wf_out\[$bit\])]"
  }
  if {$x < $channel_west || $x > $channel_east} {
    lappend order_faults "bit $bit outside the channel"
  }
  if {$bit > 0} {
    lappend pitches [expr {$x - $centre(wf_in\[[expr {$bit - 1}]\])}]
  }
}
set pitches [lsort -unique -integer $pitches]
verdict [expr {[llength $order_faults] == 0 && [llength $pitches] == 1 && $pitches > 0}] bus_pins \
  "pitch [lmap value $pitches {um $value}] um, [llength $order_faults] faults [lrange $order_faults 0 3]"

# waveform stages
foreach stage {u_wave_0 u_wave_1} mouth [list $spine_top $spine_bottom] {
  set far 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $stage.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] != "NULL"} {
      incr count
      set box [$inst getBBox]
      if {[$box xMin] < $channel_west || [$box xMax] > $channel_east
          || abs(([$box yMin] + [$box yMax]) / 2 - $mouth) > 100 * $dbu} {
        incr far
      }
    }
  }
  verdict [expr {$count == 129 && $far == 0}] wave_stage "$stage: $count flip-flops, $far away from the channel mouth"
}

# fifo east of the tile memory
set tile_east [[[tile_macro] getBBox] xMax]
set count 0
set far 0
foreach inst [$block getInsts] {
  if {[string match u_fifo.* [$inst getName]] && [[$inst getMaster] findMTerm CLK] != "NULL"} {
    incr count
    if {[[$inst getBBox] xMin] < $tile_east} {
      incr far
    }
  }
}
verdict [expr {$count > 0 && $far == 0}] fifo_place "$count FIFO registers, $far west of the tile memory"

# scan chains
proc clock_port {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm GCLK] != "NULL"} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# spare flops stay off the chains until a fix uses them
set plain 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] != "NULL" && [string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[$master findMTerm SCD] != "NULL"} {
    incr scan_flops
  } elseif {[regexp {__e?df} [$master getName]]} {
    incr plain
  }
}
verdict [expr {$plain == 0}] full_scan "$plain flip-flops without scan, $scan_flops with"
if {$spare_flops} {
  puts "note spares: $spare_flops spare flip-flops left out of the chain count"
}

# nets reached through buffers and inverters, with the inversion on the way
proc repeated {net} {
  set reached [list $net 0]
  set queue [list $net 0]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net inverted]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isInputSignal]
          || ![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)[0-9a-z]*_\d+$} [$master getName] -> kind]} {
        continue
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          set parity [expr {[string match *inv $kind] ? !$inverted : $inverted}]
          lappend reached [$output getNet] $parity
          lappend queue [$output getNet] $parity
        }
      }
    }
  }
  return $reached
}

set visited [dict create]
set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" || [$scan_out getNet] == "NULL"} {
    verdict 0 chain "chain $chain has no ports"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set clocks {}
  set inversions 0
  set fault ""
  while {$fault == ""} {
    set loads {}
    set ended 0
    foreach {reached inverted} [repeated $net] {
      if {$reached == [$scan_out getNet]} {
        set ended 1
        incr inversions $inverted
      }
      foreach iterm [$reached getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD"} {
          lappend loads [$iterm getInst] $inverted
        }
      }
    }
    if {$ended && [llength $loads] == 0} {
      break
    }
    if {[llength $loads] != 2} {
      set fault "[expr {[llength $loads] / 2}] next flip-flops after [llength $flops]"
      break
    }
    lassign $loads inst inverted
    if {[dict exists $visited $inst]} {
      set fault "meets [$inst getName] twice"
      break
    }
    dict set visited $inst $chain
    lappend flops $inst
    incr inversions $inverted
    dict set clocks [clock_port [[$inst findITerm CLK] getNet]] 1
    set net [[$inst findITerm Q] getNet]
  }
  incr chained [llength $flops]
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  if {$fault == "" && [llength [dict keys $clocks]] != 1} {
    set fault "mixes clocks [dict keys $clocks]"
  }
  if {$fault == "" && [regexp {stage1[^.]*$} $last]} {
    set fault "ends on the synchronizer stage $last"
  }
  verdict [expr {$fault == "" && [llength $flops] > 0}] chain \
    "chain $chain: [llength $flops] flip-flops on [dict keys $clocks], $inversions inverting hops $fault"
}
set chained [llength [lmap inst [dict keys $visited] {expr {[string match spare_* [$inst getName]] ? [continue] : $inst}}]]
verdict [expr {$chained == $scan_flops}] chain_cover "$chained of $scan_flops scan flip-flops on a chain"

set widest 0
set tree_nets 0
foreach {net inverted} [repeated [[$block findBTerm scan_en] getNet]] {
  set widest [expr {max($widest, [llength [$net getITerms]])}]
  incr tree_nets
}
verdict [expr {$widest <= 32}] scan_enable_tree "scan_en over $tree_nets nets, at most $widest pins on one"

puts "[expr {$failures ? "FAIL" : "PASS"}] check_floorplan: $failures misses"
exit [expr {$failures ? 1 : 0}]
