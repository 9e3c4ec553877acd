foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
read_def $::env(HOLD_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the used spares, each with a marker that stays visible at die scale
set handle [open $::env(HOLD_CELLS)]
set cells [lmap line [split [string trim [read $handle]] "\n"] {lindex $line 0}]
close $handle
set left inf
set bottom inf
set right -inf
set top -inf
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set left [expr {min($left, [$box xMin] / double($dbu))}]
  set bottom [expr {min($bottom, [$box yMin] / double($dbu))}]
  set right [expr {max($right, [$box xMax] / double($dbu))}]
  set top [expr {max($top, [$box yMax] / double($dbu))}]
  gui::highlight_inst $name 0
  set center [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  add_label -position $center -color cyan -size 6 "\u25cf"
}

# the new nets drawn; branches of nets that gained pins are not told apart
set handle [open $::env(HOLD_NETS)]
set drawn 0
foreach line [split [string trim [read $handle]] "\n"] {
  if {[lindex $line 0] eq "new"} {
    gui::focus_net [$block findNet [lindex $line 1]]
    incr drawn
  }
}
close $handle

set left [expr {$left - 30}]
set bottom [expr {$bottom - 30}]
set right [expr {$right + 30}]
set top [expr {$top + 30}]
gui::add_ruler $left $bottom $right $bottom
gui::add_ruler $left $bottom $left $top
add_label -position [list [expr {($left + $right) / 2}] [expr {$top + 20}]] -anchor "bottom center" -color white -size 12 \
  "spares used ([llength $cells]), new nets ($drawn)"

# whole die with the macros, standard cells hidden
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width 900 \
  -display_option {Rows/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Misc/Instances/Names false} \
  $::env(HOLD_PICTURE)
exit
