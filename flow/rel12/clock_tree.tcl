source [file join [file dirname [info script]] .. macro_query.tcl]
source [file join [file dirname [info script]] .. tie_padding.tcl]
source [file join [file dirname [info script]] clock_query.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]
set trunk_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set leaf_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set pin_master [$db findMaster sky130_fd_sc_hd__clkbuf_4]
set clone_master [$db findMaster sky130_fd_sc_hd__sdlclkp_4]

# read registers beside their memories, as in release 1.0
set captured [place_read_registers]
detailed_placement
estimate_parasitics -placement
repair_design_helper
detailed_placement

set sinks [clock_sinks $clock_net]
set limits {}

# memory branches
# Each clocked memory port gets a cluster driver at its read registers, with
# leaves for the registers and a pin driver beside the clock pin, so that
# the pin and the registers that take its read data share one branch.
set leaves {}
set memory_leaves {}
set cluster_drivers {}
foreach macro [block_macros] {
  foreach iterm [$macro getITerms] {
    if {![regexp {^clk(\d+)$} [[$iterm getMTerm] getName] -> port] || [$iterm getNet] != $clock_net} {
      continue
    }
    set name clock_[string map {.u_macro {} . _ [ _ ] _ \\ {}} [$macro getName]]_$port
    set registers {}
    dict for {inst owner} $captured {
      set pin [$inst findITerm CLK]
      if {$owner == [list $macro $port] && [$pin getNet] == $clock_net} {
        lappend registers $pin
      }
    }
    lassign [centre $registers] x y
    set branch [clock_cell $name $trunk_master $x $y]
    set branch_leaves {}
    foreach group [split_pins $registers 120.0 64] {
      lassign [centre $group] x y
      set leaf [clock_cell ${name}_leaf[llength $branch_leaves] $trunk_master $x $y]
      drive $leaf $group
      lappend branch_leaves $leaf
      lappend memory_leaves $leaf
    }
    lassign [pin_driver_place $macro $iterm] x y
    set pin_driver [clock_cell ${name}_pin $pin_master $x $y]
    drive $pin_driver [list $iterm]
    lappend branch_leaves $pin_driver
    drive $branch [lmap leaf $branch_leaves {$leaf findITerm A}]
    lappend leaves {*}$branch_leaves
    lappend cluster_drivers $branch
  }
}

# leaf buffers
# Every register hangs under a leaf buffer of at most 20 clock pins and
# 45 fF with wire, so that every register is the same number of levels down
# whether or not a gate stands above it.
set register_leaves {}
proc leaf_buffers {registers master} {
  set leaves {}
  foreach group [split_pins $registers 90.0 40] {
    lassign [centre $group] x y
    set leaf [clock_cell clock_leaf[incr ::leaf_count] $master $x $y]
    drive $leaf $group
    lappend leaves $leaf
  }
  return $leaves
}
set ::leaf_count 0

# a copy of a gate on the same enable and test enable, or the gate itself
# for the first copy, at a place, with its gated net
proc gate_copy {gate copy x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  if {$copy == 0} {
    $gate swapMaster $master
    place_at $gate $x $y
    return $gate
  }
  set clone [odb::dbInst_create $block $master [string map {. _ [ _ ] _ \\ {}} [$gate getName]]_clone$copy]
  foreach term {CLK GATE SCE} {
    [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
  }
  set net [odb::dbNet_create $block [$clone getName]_net]
  $net setSigType CLOCK
  [$clone findITerm GCLK] connect $net
  place_at $clone $x $y
  return $clone
}

proc attach {driver term iterms} {
  set net [[$driver findITerm $term] getNet]
  foreach iterm $iterms {
    if {[$iterm getNet] != $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# inputs in groups within 150 fF with wire, a lone input joined to the
# nearest group where that group stays within a fifth over the load, so that
# a driver has a single load only where the wire to it is long
proc leaf_groups {iterms {limit 150.0}} {
  if {[llength $iterms] == 0} {
    return {}
  }
  set groups [split_load $iterms $limit 4.0]
  set lone [lmap group $groups {expr {[llength $group] == 1 ? $group : [continue]}}]
  set groups [lmap group $groups {expr {[llength $group] > 1 ? $group : [continue]}}]
  foreach iterm $lone {
    if {[llength $groups] == 0} {
      lappend groups [list $iterm]
      continue
    }
    lassign [pin_xy $iterm] x y
    set best 0
    set least inf
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [centre [lindex $groups $index]] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$distance < $least} {
        set least $distance
        set best $index
      }
    }
    set joined [concat [lindex $groups $best] [list $iterm]]
    if {4.0 * [llength $joined] + 0.17 * [wire_estimate $joined] <= 1.2 * $limit} {
      lset groups $best $joined
    } else {
      lappend groups [list $iterm]
    }
  }
  return $groups
}

# gated registers
# Each gate's registers get leaf buffers, and its leaves in each part of the
# block get a copy of the gate, within the design load of leaf inputs with
# wire (REL12_COPY_LOAD), so that the copies stand one level above the
# leaves, as the drivers of the ungated leaves do.
set gate_copies {}
set level5 {}
set level5_gates {}
set level5_light {}
foreach branch $cluster_drivers {
  lappend level5 [$branch findITerm A]
}
foreach gate [dict get $sinks gates] {
  set gated [[$gate findITerm GCLK] getNet]
  set behind [leaf_buffers [input_loads $gated] $leaf_master]
  lappend register_leaves {*}$behind
  set index 0
  set inputs [lmap leaf $behind {$leaf findITerm A}]
  set groups [expr {$::env(REL12_COPY_LOAD) > 0 ? [split_pins $inputs $::env(REL12_COPY_LOAD) 20 $::env(REL12_COPY_PIN)] : [lmap input $inputs {list $input}]}]
  foreach group $groups {
    lassign [centre $group] x y
    foreach part [expr {$::env(REL12_COPY_EACH) ? [lmap input $group {list $input}] : [list $group]}] {
      set copy [gate_copy $gate $index $x $y]
      attach $copy GCLK $part
      lappend gate_copies $copy
      if {[llength [subtree_registers $copy]] < 12} {
        lappend level5_light [$copy findITerm CLK]
      } else {
        lappend level5_gates [$copy findITerm CLK]
      }
      incr index
    }
  }
}

# ungated registers: leaf buffers under drivers at the level of the copies
set free_registers {}
foreach iterm [dict get $sinks registers] {
  if {[$iterm getNet] == $clock_net} {
    lappend free_registers $iterm
  }
}
set free_leaves [leaf_buffers $free_registers $leaf_master]
lappend register_leaves {*}$free_leaves
foreach group [leaf_groups [lmap leaf $free_leaves {$leaf findITerm A}]] {
  lassign [centre $group] x y
  set driver [clock_cell clock_cluster[llength $cluster_drivers] $trunk_master $x $y]
  drive $driver $group
  lappend cluster_drivers $driver
  lappend level5 [$driver findITerm A]
}

# the arms' groups, each split again where it is over REL12_ROOT_LOAD fF
# with its wire taken from the roots' place, since a root drives its arms
# from there: a root of two arms 1.2 mm west of that place had reached
# 0.63 ns of slew
proc root_groups {iterms x y limit} {
  set groups {}
  set pending [leaf_groups $iterms]
  while {[llength $pending] > 0} {
    set pending [lassign $pending group]
    lassign [centre $group] cx cy
    set run [expr {(abs($cx - $x) + abs($cy - $y)) / double([dbu_per_micron])}]
    set load [expr {4.0 * [llength $group] + 0.17 * ([wire_estimate $group] + $run)}]
    if {[llength $group] == 1 || $load <= $limit} {
      lappend groups $group
    } else {
      lappend pending {*}[halves $group]
    }
  }
  return $groups
}

# upper levels
# The gate copies and the upper drivers are split by place into groups within
# 150 fF, each with a tap at its centre, and the taps likewise under arms.
# Copies of fewer than 12 registers, which arrive early however they are
# sized, get taps of their own, which the balance can slow.
# The roots stand together at the arms' centre, each with its own group of
# arms, and the feed beside the port drives them.
set levels [dict create]
foreach name {tap arm} groups [list [concat [leaf_groups $level5] [leaf_groups $level5_gates] [leaf_groups $level5_light]] {}] {
  if {$groups == {}} {
    set groups [leaf_groups $level]
  }
  set cells {}
  foreach group $groups {
    lassign [centre $group] x y
    set cell [clock_cell clock_${name}[llength $cells] $trunk_master $x $y]
    drive $cell $group
    lappend cells $cell
  }
  dict set levels $name $cells
  set level [lmap cell $cells {$cell findITerm A}]
}
lassign [centre $level] x y
set cells {}
foreach group [root_groups $level $x $y $::env(REL12_ROOT_LOAD)] {
  set cell [clock_cell clock_root[llength $cells] $trunk_master $x $y]
  drive $cell $group
  lappend cells $cell
}
dict set levels root $cells
set level [lmap cell $cells {$cell findITerm A}]
set port_box [[lindex [$clock_net getBTerms] 0] getBBox]
set core [$block getCoreArea]
set margin [expr {10 * $dbu}]
set feed_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin)}]
set feed_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin)}]
lassign [beside_macros $feed_x $feed_y] feed_x feed_y
set feed [clock_cell clock_feed $trunk_master $feed_x $feed_y]
[$feed findITerm A] connect $clock_net
drive $feed $level
set taps [dict get $levels tap]
lappend leaves {*}$register_leaves

# every clk sink hangs under a leaf
foreach iterm [input_loads $clock_net] {
  if {[$iterm getInst] != $feed} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left on the clk port"
  }
}

# copies toward their taps
# A copy under its design load stands toward its tap by the wire that brings
# it to that load, so that copies drive alike and a light one does not arrive
# early however it is sized; the wire it gains on its gated net it gives up
# on the tap's, which toggles every cycle.
if {$::env(REL12_COPY_WIRE) > 0} {
  set moved 0
  foreach copy $gate_copies {
    set loads [input_loads [output_net $copy]]
    if {!$::env(REL12_COPY_FILL) && [llength $loads] != 1} {
      continue
    }
    lassign [[[[$copy findITerm CLK] getNet] getFirstOutput] getInst] tap
    lassign [$tap getLocation] tx ty
    if {$::env(REL12_COPY_FILL)} {
      lassign [pin_xy [$copy findITerm GCLK]] lx ly
      set load [expr {$::env(REL12_COPY_PIN) * [llength $loads] + 0.17 * [wire_estimate [concat $loads [$copy findITerm GCLK]]]}]
      set run [expr {min($::env(REL12_COPY_WIRE), ($::env(REL12_COPY_LOAD) - $load) / 0.17)}]
    } else {
      lassign [pin_xy [lindex $loads 0]] lx ly
      set run $::env(REL12_COPY_WIRE)
    }
    set apart [expr {(abs($tx - $lx) + abs($ty - $ly)) / double($dbu)}]
    if {$apart < 1.0 || $run <= 0} {
      continue
    }
    set share [expr {min(1.0, $run / $apart)}]
    place_at $copy [expr {round($lx + $share * ($tx - $lx))}] [expr {round($ly + $share * ($ty - $ly))}]
    incr moved
  }
  puts "clock tree: $moved copies moved up to $::env(REL12_COPY_WIRE) um toward their taps"
}
detailed_placement

# balance at the slow corner
# Each level from the roots down takes the sizes that bring the mean arrival
# below each cell nearest the level's upper quartile. Leaves keep clkbuf_4
# at least and 0.2 ns of slew at the slow corner, since 0.28 ns on placement
# wires gave up to 201 ps at the typical corner after routing, and take the
# smallest size within 10 ps of the nearest, for power. A leaf of a few
# registers may take a clock delay buffer instead, which slows it by 0.3 to
# 0.7 ns within that slew, where the sizes of clkbuf differ by 0.05 ns at a
# leaf's load; the taps and cluster drivers may too (REL12_DELAY_LEVELS).
# Other levels keep 0.4 ns, since at 0.5 ns repair buffered some tree nets
# on the global routes, and their nearest size: a root taken smaller gave
# 0.62 ns after routing, over the 0.6 ns clock limit. Where no size keeps
# the limit, the one of least slew is taken. The routed block's sizes are
# taken again on its extracted wires (detail_route.tcl).
estimate_parasitics -placement
set_propagated_clock [all_clocks]
balance_tree "at the slow corner"
set arrivals [lsort -real -index 0 [lmap leaf $leaves {list [mean_arrival [subtree_pins $leaf]] [$leaf getName]}]]
foreach kind {memory gated free} cells [list $memory_leaves [lmap leaf $register_leaves {expr {$leaf in $free_leaves ? [continue] : $leaf}}] $free_leaves] {
  set values [lmap cell $cells {mean_arrival [subtree_pins $cell]}]
  if {[llength $values] > 0} {
    puts [format "clock tree: %s leaves %d at %.3f to %.3f ns, mean %.3f" $kind [llength $values] \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-2 end]] {
  puts [format "clock tree: leaf %s at %.3f ns" [lindex $entry 1] [lindex $entry 0]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
set nearest [lindex $arrivals 0]
foreach entry $arrivals {
  if {abs([lindex $entry 0] - $mean) < abs([lindex $nearest 0] - $mean)} {
    set nearest $entry
  }
}
foreach label {earliest mean latest} entry [list [lindex $arrivals 0] $nearest [lindex $arrivals end]] {
  set leaf [$block findInst [lindex $entry 1]]
  report_levels [lindex [input_loads [output_net $leaf]] 0] "$label leaf"
}

# hclk's gates of ten registers or fewer, as in release 1.0
# The tree builder may leave such a gate wired straight to its registers.
set hclk_net [[$block findBTerm hclk] getNet]
foreach gate [dict get [clock_sinks $hclk_net] gates] {
  set net [[$gate findITerm GCLK] getNet]
  set loads [input_loads $net]
  if {[llength $loads] > 10} {
    continue
  }
  lassign [$gate getLocation] x y
  set leaf [clock_cell clock_hleaf[$gate getId] $pin_master $x $y]
  drive $leaf $loads
  [$leaf findITerm A] connect $net
}
detailed_placement

# the clk tree's nets stay as built too, since repair would otherwise
# buffer them as long wires
foreach cells [clock_levels] {
  foreach inst $cells {
    [output_net $inst] setDoNotTouch 1
  }
}

# clk is built, so the tree builder is given hclk alone
# It builds every clock that reaches a sink and buffers the project's own
# nets again, so the feed is taken off the clk port until it has run.
[$feed findITerm A] disconnect
set ::rel12_clock_feed [$feed getName]

# the clk tree stays as built
foreach inst [concat $cluster_drivers $gate_copies $leaves] {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}



# clock-only drives, free for this step and barred again after it
set ::clock_only_cells [lmap cell $::env(CLOCK_TREE_CELLS) {
  expr {$cell in $::env(DONT_USE_CELLS) ? $cell : [continue]}
}]
set ::env(DONT_USE_CELLS) [lmap cell $::env(DONT_USE_CELLS) {
  expr {$cell in $::clock_only_cells ? [continue] : $cell}
}]
unset_dont_use $::clock_only_cells

puts "clock tree: [llength [dict get $levels root]] roots, [llength [dict get $levels arm]] arms, [llength $taps] taps,\
  [llength $cluster_drivers] cluster drivers and memory branches, [llength $gate_copies] copies of\
  [llength [dict get $sinks gates]] gates, [llength $register_leaves] leaf buffers"
