# a routed layout with one free spare output pin shut in: a net of its own
# runs met1 over every access spot of the pin, as another net's route
# could where the pin had no blockage; spare_inventory.tcl must fail on it
# and name the pin

foreach name {CASE_DEF CASE_LEFS CASE_OUT} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set pin_name [expr {[info exists ::env(CASE_PIN)] ? $::env(CASE_PIN) : "spare_1_inv_2_1/Y"}]

foreach lef $::env(CASE_LEFS) {
  read_lef $lef
}
read_def $::env(CASE_DEF)
set block [ord::get_db_block]
set metal1 [[[ord::get_db] getTech] findLayer met1]

lassign [split $pin_name /] inst_name term_name
set inst [$block findInst $inst_name]
if {$inst == "NULL" || [set iterm [$inst findITerm $term_name]] == "NULL"} {
  error "no pin $pin_name"
}
if {[$iterm getNet] != "NULL"} {
  error "$pin_name is not free"
}

# met1 paths of the default width down every li1 track over the pin's box
set box [$iterm getBBox]
set grid [[$block findTrackGrid [[[ord::get_db] getTech] findLayer li1]] getGridX]
set origin [lindex $grid 0]
set pitch [expr {[lindex $grid 1] - $origin}]
set net [odb::dbNet_create $block spare_case_cover]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
set tracks {}
for {set x [expr {$origin + (([$box xMin] - $origin) / $pitch) * $pitch}]} {$x <= [$box xMax] + $pitch} {incr x $pitch} {
  $encoder newPath $metal1 ROUTED
  $encoder addPoint $x [$box yMin]
  $encoder addPoint $x [$box yMax]
  lappend tracks [expr {$x / 1000.0}]
}
$encoder end
write_def $::env(CASE_OUT)
puts "spare_case: net spare_case_cover on met1 over $pin_name at x $tracks um,\
  y [expr {[$box yMin] / 1000.0}] to [expr {[$box yMax] / 1000.0}] um"
