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

proc finish {} {
  global failures
  puts "[expr {$failures ? "FAIL" : "PASS"}] check_placed: $failures misses"
  exit [expr {$failures ? 1 : 0}]
}

foreach name {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC} {
  if {![info exists ::env($name)] || [llength $::env($name)] == 0} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
foreach path [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
  if {![file readable $path]} {
    puts "FAIL setup: cannot read $path"
    exit 1
  }
}

# layout and libraries
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# constraints
# every message of the reader is sorted: a name that matches nothing fails,
# and so does a message that is not listed here
set unmatched {}
set unknown {}
utl::redirectStringBegin
set code [catch {read_sdc $::env(CHECK_SDC)} error]
set messages [utl::redirectStringEnd]
foreach line [split $messages \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^\[WARNING STA-\d+\] (port|pin|instance|net|clock|cell|library) '([^']+)' not found\.$} $line -> kind name]} {
    lappend unmatched "$kind $name"
  } elseif {[regexp {^\[WARNING STA-\d+\] clock arg '([^']+)' clock not found\.$} $line -> name]} {
    lappend unmatched "clock $name"
  } elseif {[regexp {^\[WARNING STA-\d+\] no valid objects specified for (-from|-through|-to)\.$} $line -> key]} {
    lappend unmatched "empty $key"
  } elseif {$line eq {[WARNING STA-0469] derating factor greater than 2.0.}} {
    # the macros' slow-corner read access is taken as 2.2 times the typical figure
    puts "note sdc: $line"
  } else {
    lappend unknown $line
  }
}
verdict [expr {$code == 0}] sdc_read "read_sdc [expr {$code ? "stopped: $error" : "finished"}]"
verdict [expr {[llength $unmatched] == 0}] sdc_matches "[llength $unmatched] names match nothing: [lrange $unmatched 0 7]"
verdict [expr {[llength $unknown] == 0}] sdc_messages "[llength $unknown] messages not understood: [lrange $unknown 0 3]"

# timing checks
# an input without a delay passes when an exception still times a path from
# it (the asynchronous resets), and a register clock pin without a clock
# passes when it is tied (the unused read ports of the memories)
utl::redirectStringBegin
set code [catch {check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks} error]
set report [utl::redirectStringEnd]
verdict [expr {$code == 0}] check_setup "check_setup [expr {$code ? "stopped: $error" : "finished"}]"
set class ""
set findings [dict create]
set unparsed {}
foreach line [split $report \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) (\d+) (.+)\.$} $line -> count text]} {
    set class $text
    dict set findings $class {}
    set expected($class) $count
  } elseif {$class ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
    dict lappend findings $class [string trim $name]
  } else {
    lappend unparsed $line
  }
}
verdict [expr {[llength $unparsed] == 0}] check_setup_report "[llength $unparsed] lines not understood: [lrange $unparsed 0 3]"
set kinds {unconstrained_endpoints no_input_delay no_output_delay no_clock other}
foreach kind $kinds {
  set misses($kind) {}
  set passed($kind) {}
}
# the spare groups' flops have their clock pins tied low and no spare pin
# is timed, so spare cells, known by their names, are left out of the
# verdict and counted in a note
set spare_pins [dict create]
dict for {class names} $findings {
  if {[llength $names] != $expected($class)} {
    lappend misses(other) "$class: $expected($class) announced, [llength $names] listed"
  }
  set spares [lsearch -all -inline -glob $names spare_*]
  if {[llength $spares] > 0} {
    dict set spare_pins $class [llength $spares]
    set names [lsearch -all -inline -not -glob $names spare_*]
    if {[llength $names] == 0} {
      continue
    }
  }
  if {[regexp {^unconstrained endpoints?$} $class]} {
    set misses(unconstrained_endpoints) $names
  } elseif {[regexp {^input ports? missing set_input_delay$} $class]} {
    foreach name $names {
      set port [get_ports -quiet $name]
      if {[llength $port] && [llength [find_timing_paths -from $port -path_delay max]]} {
        lappend passed(no_input_delay) $name
      } else {
        lappend misses(no_input_delay) $name
      }
    }
  } elseif {[regexp {^output ports? missing set_output_delay$} $class]} {
    set misses(no_output_delay) $names
  } elseif {[regexp {^unclocked register/latch pins?$} $class]} {
    foreach name $names {
      set pin [get_pins -quiet $name]
      if {[llength $pin] && [sta::pin_sim_logic_value $pin] in {0 1}} {
        lappend passed(no_clock) $name
      } else {
        lappend misses(no_clock) $name
      }
    }
  } else {
    lappend misses(other) "$class: [lrange $names 0 3]"
  }
}
puts "note spares: [tcl::mathop::+ 0 {*}[dict values $spare_pins]] pins of spare cells left out\
  ([join [lmap {class count} $spare_pins {format "%d %s" $count $class}] {, }])"
verdict [expr {[llength $misses(unconstrained_endpoints)] == 0}] unconstrained_endpoints \
  "[llength $misses(unconstrained_endpoints)] endpoints: [lrange $misses(unconstrained_endpoints) 0 7]"
verdict [expr {[llength $misses(no_input_delay)] == 0}] input_delays \
  "[llength $misses(no_input_delay)] inputs untimed: [lrange $misses(no_input_delay) 0 7];\
  timed by exceptions alone: $passed(no_input_delay)"
verdict [expr {[llength $misses(no_output_delay)] == 0}] output_delays \
  "[llength $misses(no_output_delay)] outputs untimed: [lrange $misses(no_output_delay) 0 7]"
verdict [expr {[llength $misses(no_clock)] == 0}] register_clocks \
  "[llength $misses(no_clock)] clock pins without a clock: [lrange $misses(no_clock) 0 7];\
  [llength $passed(no_clock)] tied off"
verdict [expr {[llength $misses(other)] == 0}] timing_setup "[llength $misses(other)] other findings: $misses(other)"

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] > 0}] macro_count "[llength $macros] macros"
set core [$block getCoreArea]
set die [$block getDieArea]
if {[$tech hasManufacturingGrid]} {
  set grid [$tech getManufacturingGrid]
} else {
  set grid 0
}
verdict [expr {$grid > 0}] manufacturing_grid "grid of [um $grid] um"
set beyond {}
set off_grid {}
set unplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend unplaced $name
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend beyond "$name at [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0} {
    foreach value [list $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$value % $grid != 0} {
        lappend off_grid "$name at [um $x] [um $y]"
        break
      }
    }
  }
}
verdict [expr {[llength $unplaced] == 0}] macro_placed "[llength $unplaced] unplaced: $unplaced"
verdict [expr {[llength $beyond] == 0}] macro_inside "[llength $beyond] beyond the core: [lrange $beyond 0 3]"
verdict [expr {[llength $off_grid] == 0}] macro_grid "[llength $off_grid] off the grid: [lrange $off_grid 0 3]"
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax]
        && [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend overlaps "[[lindex $macros $i] getName] and [[lindex $macros $j] getName]"
    }
  }
}
verdict [expr {[llength $overlaps] == 0}] macro_overlap "[llength $overlaps] overlapping pairs: [lrange $overlaps 0 3]"

# supplies
# the well pins VPB and VNB carry no use in the cell LEF, so they are taken by name
set power {}
set ground {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  switch [$net getSigType] {
    POWER { lappend power $net }
    GROUND { lappend ground $net }
  }
}
verdict [expr {[llength $power] == 1 && [llength $ground] == 1}] supply_nets \
  "power [lmap net $power {$net getName}], ground [lmap net $ground {$net getName}]"
foreach net [concat $power $ground] {
  verdict [expr {[llength [$net getBTerms]] > 0}] supply_port "[$net getName] [expr {[llength [$net getBTerms]] ? "has" : "lacks"} ] a port"
}
set open {}
set pins 0
set macro_pins 0
foreach inst [$block getInsts] {
  set is_macro [[$inst getMaster] isBlock]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set type [$mterm getSigType]
    set pin [$mterm getName]
    if {$type eq "POWER" || $pin eq "VPB"} {
      set wanted $power
    } elseif {$type eq "GROUND" || $pin eq "VNB"} {
      set wanted $ground
    } else {
      continue
    }
    incr pins
    if {$is_macro} {
      incr macro_pins
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength $wanted] != 1 || $net ne [lindex $wanted 0]} {
      lappend open "[$inst getName]/$pin on [expr {$net eq "NULL" ? "nothing" : [$net getName]}]"
    }
  }
}
verdict [expr {$pins > 0 && [llength $open] == 0}] supply_pins \
  "[llength $open] of $pins supply pins off their net, $macro_pins pins on macros among those checked: [lrange $open 0 7]"

# legality
utl::redirectStringBegin
set code [catch {check_placement -verbose} error]
set report [string trim [utl::redirectStringEnd]]
verdict [expr {$code == 0 && $report eq ""}] placement_legal \
  "check_placement [expr {$code ? "failed: $error" : "finished"}] [string range $report 0 400]"

finish
