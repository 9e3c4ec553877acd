foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# the ECO's cells highlighted, and only the nets it routed drawn
set names [open $::env(ECO_CELLS)]
set cells [split [string trim [read $names]] "\n"]
close $names
set x0 inf
set y0 inf
set x1 -inf
set y1 -inf
foreach name $cells {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  gui::highlight_inst $name 0
}
set nets [open $::env(ECO_NETS)]
foreach name [split [string trim [read $nets]] "\n"] {
  gui::focus_net [$block findNet $name]
}
close $nets

# the cells' box with a margin, in microns
set dbu [$block getDbUnitsPerMicron]
set margin [expr {40 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
save_image -area $area -width 900 \
  -display_option {Rows/* false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} \
  -display_option {Instances/StdCells/* false} \
  -display_option {Misc/Instances/names false} \
  $::env(ECO_PICTURE)
exit
