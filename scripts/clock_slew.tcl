source [file join [file dirname [info script]] layout_session.tcl]

# limits of the specification: every clock pin at every corner, and the
# tighter aim at register and macro clock pins at the typical corner
set limit_ns 0.6
set typical_aim_ns 0.150

# every clock pin, with each clock net checked for its parasitics
lassign [clock_network] tree_pins sink_pins

# slews, each pin read as the timer sees it
proc pin_slew {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "$name is not a pin of the timing graph"
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at $name"
  }
  return $slew
}

set over {}
set worst_sink 0.0
set worst_sink_pin {}
set worst 0.0
set worst_pin {}
foreach pin [concat $tree_pins $sink_pins] {
  set slew [pin_slew $pin]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin
  }
  if {$slew > $limit_ns} {
    lappend over [format "%s %.3f" $pin $slew]
  }
}
foreach pin $sink_pins {
  set slew [pin_slew $pin]
  if {$slew > $worst_sink} {
    set worst_sink $slew
    set worst_sink_pin $pin
  }
}

puts [format "clock_slew: %d tree pins, %d clock pins of registers and macros" \
  [llength $tree_pins] [llength $sink_pins]]
puts [format "clock_slew: worst %.3f ns at %s, limit %.3f ns" $worst $worst_pin $limit_ns]
puts [format "clock_slew: worst at a register or macro %.3f ns at %s" $worst_sink $worst_sink_pin]
if {$role eq "typical"} {
  puts [format "clock_slew: typical aim %.0f ps, worst register or macro pin %.0f ps (%s)" \
    [expr {$typical_aim_ns * 1000}] [expr {$worst_sink * 1000}] \
    [expr {$worst_sink <= $typical_aim_ns ? "met" : "missed"}]]
}
foreach line $over {
  puts "clock_slew: over the limit: $line"
}
if {[llength $over] > 0} {
  puts "clock_slew: FAIL at $corner, mode $mode"
  exit 1
}
puts "clock_slew: PASS at $corner, mode $mode"
