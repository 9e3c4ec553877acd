foreach name {SPARE_DEF SPARE_LEFS SPARE_PICTURE} {
  if {![info exists ::env($name)]} {
    error "spare_picture: $name is not set"
  }
}
foreach lef $::env(SPARE_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# groups and their state
# A group counts as used once one of its spares drives a net from an output
# or has an input off the group's tie net, as spare_inventory.tcl counts it.
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] == 0} {
  error "spare_picture: no spare cells in $::env(SPARE_DEF)"
}
set states [dict create]
dict for {group members} $groups {
  set tie NULL
  foreach inst $members {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
      set tie [[$inst findITerm LO] getNet]
    }
  }
  set used 0
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getName] in {VPB VNB LO}} {
        continue
      }
      set net [$iterm getNet]
      if {([$mterm getIoType] eq "OUTPUT" && $net != "NULL")
          || ([$mterm getIoType] eq "INPUT" && ($net == "NULL" || $net != $tie))} {
        set used 1
      }
    }
  }
  dict set states $group [expr {$used ? "used" : "free"}]
}

# state, marker, colour and legend text
set die [$block getDieArea]
set legend_x [expr {[$die xMin] / double($dbu) + 100}]
set legend_y [expr {[$die yMin] / double($dbu) - 100}]
foreach {state marker color text} {
  free \u25cf green "free groups"
  used \u25a0 red "groups with used spares"
} {
  set count 0
  dict for {group members} $groups {
    if {[dict get $states $group] ne $state} {
      continue
    }
    set x0 inf
    set y0 inf
    set x1 -inf
    set y1 -inf
    foreach inst $members {
      set box [$inst getBBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    add_label -position [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
      -color $color -size 9 $marker
    incr count
  }
  puts "spare_picture: $text $count"
  add_label -position [list $legend_x $legend_y] -anchor "left center" -color $color -size 12 "$marker $text ($count)"
  set legend_x [expr {$legend_x + 900}]
}

# whole die with a strip below it for the legend, macros and outline only
# In the GUI save_image takes the window's view unless given an area, and the
# offscreen window has none.
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu) - 200}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 900 \
  -display_option {Rows/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {Blockages/* false} \
  $::env(SPARE_PICTURE)
