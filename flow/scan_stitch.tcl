# eight scan chains, stitched by location after the first global placement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] scan_in*]]
if {$chain_count != 8} {
  error "expected ports scan_in\[7:0\], found $chain_count"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  global clock_of_net
  set path {}
  while {![info exists clock_of_net($net)]} {
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set clock_of_net($net) [[lindex $bterms 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      set clock_of_net($net) ""
      break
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
      set clock_of_net($net) ""
      break
    }
    set net [[lindex $inputs 0] getNet]
  }
  foreach visited $path {
    set clock_of_net($visited) $clock_of_net($net)
  }
  return $clock_of_net($net)
}

# scan flip-flops by clock
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] == "NULL"} {
    continue
  }
  if {[$master findMTerm CLK] == "NULL"} {
    error "[$inst getName] ([$master getName]) is clocked on the falling edge, which the chains do not order for"
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {$clock == ""} {
    error "no clock port found behind [$inst getName]"
  }
  dict lappend flops $clock $inst
}

# synchronizers
# Each first stage (stage1 of ndc_sync or ndc_reset_sync) is followed in
# its chain by its own second stage, so that no chain ends on a first
# stage and its output reaches nothing new.
set follower [dict create]
dict for {clock members} $flops {
  foreach inst $members {
    set name [$inst getName]
    if {![regsub {stage1([^.]*)$} $name {stage2\1} partner_name]} {
      continue
    }
    set partner [$block findInst $partner_name]
    if {$partner == "NULL" || [lsearch -exact $members $partner] < 0
        || [[$partner findITerm D] getNet] != [[$inst findITerm Q] getNet]} {
      error "$name is not followed by $partner_name in its own clock"
    }
    dict set follower $inst $partner
  }
}

# units in serpentine order, in bands of 40 um across the core
set core [$block getCoreArea]
set band_height [expr {40 * $dbu}]
set units [dict create]
dict for {clock members} $flops {
  set keyed {}
  foreach inst $members {
    if {$inst in [dict values $follower]} {
      continue
    }
    lassign [$inst getLocation] x y
    set band [expr {($y - [$core yMin]) / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    set unit [list $inst]
    if {[dict exists $follower $inst]} {
      lappend unit [dict get $follower $inst]
    }
    lappend keyed [list $band $along $unit]
  }
  set ordered [lsort -integer -index 1 $keyed]
  dict set units $clock [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 2}]
}

# chains shared out by clock
# No chain crosses between clocks, since the cell list has no lock-up
# latch. Each clock gets chains in proportion to its flip-flops.
set sizes {}
set total 0
dict for {clock members} $flops {
  lappend sizes [list [llength $members] $clock]
  incr total [llength $members]
}
set shares {}
set given 0
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  lassign $entry size clock
  set share [expr {max(1, round($chain_count * $size / double($total)))}]
  lappend shares $clock $share
  incr given $share
}
dict set shares [lindex $shares 0] [expr {[lindex $shares 1] + $chain_count - $given}]

# cut each clock's order into chains of equal length
set chains {}
dict for {clock share} $shares {
  set order [dict get $units $clock]
  set length [llength [dict get $flops $clock]]
  set chain {}
  set done 0
  set cut 1
  foreach unit $order {
    lappend chain {*}$unit
    incr done [llength $unit]
    if {$done >= $cut * $length / double($share) && $cut < $share} {
      lappend chains [list $clock $chain]
      set chain {}
      incr cut
    }
  }
  lappend chains [list $clock $chain]
}
if {[llength $chains] != $chain_count} {
  error "made [llength $chains] chains for $chain_count ports"
}

# the tie-off of a scan output goes with the buffers between it and the port
proc remove_dead_driver {net} {
  while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    odb::dbNet_destroy $net
    if {$driver == "NULL"} {
      return
    }
    set inst [$driver getInst]
    set next NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set net $next
  }
}

# stitch
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach entry $chains {
  lassign $entry clock chain
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set net [$scan_in getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
      $q connect $net
    }
  }

  # the port was tied low until now
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old != "NULL"} {
    remove_dead_driver $old
  }
  puts $report "chain $index clock $clock length [llength $chain]\
    from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $report

# scan enable tree
# The enable reaches every flip-flop and clock gate. Loads are split by
# location down to groups of 24 under a buf_4, and those buffers in groups
# of 12 under a buf_8, up to the port. The buffers are kept out of the
# placer's buffer removal, which would hand the net back unbuffered.
proc split_by_location {loads limit} {
  if {[llength $loads] <= $limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_by_location [lrange $sorted $half end] $limit]]
}

set enable [[$block findBTerm scan_en] getNet]

# buffers already on the enable go first, since the placer would strip them
# later and hand their loads to whichever tree buffer drove them
set stripped 1
while {$stripped} {
  set stripped 0
  foreach iterm [$enable getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $enable
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    set stripped 1
  }
}

set loads [lmap iterm [$enable getITerms] {
  concat $iterm [[$iterm getInst] getLocation]
}]
set level 0
set tree {}
foreach cell {sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_8} limit {24 12 12} {
  if {[llength $loads] <= $limit} {
    break
  }
  set master [$db findMaster $cell]
  set next {}
  set number 0
  foreach group [split_by_location $loads $limit] {
    # a buffer and its net never share a name, which netlist readers refuse
    set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$number"]
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$number"]
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $enable
    lappend tree $buffer
    lappend next [list [$buffer findITerm A] $x $y]
    incr number
  }
  puts "scan: enable tree level $level, $number x $cell"
  set loads $next
  incr level
}
foreach buffer $tree {
  $buffer setDoNotTouch 1
}

# the tree buffers come after the power grid, so its supply connections are made again
global_connect

puts "scan: [llength $chains] chains of [lmap entry $chains {llength [lindex $entry 1]}] flip-flops"
