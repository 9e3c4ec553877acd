source [file join [file dirname [info script]] rc_session.tcl]

# targets of the specification
set net_count 1000
set capacitance_limit 0.05
set delay_limit 0.10
set delay_share 0.9

# the longest routed nets
set wires [routed_wires]
set ranked {}
dict for {net lengths} $wires {
  lappend ranked [list [routed_length $lengths] $net]
}
set ranked [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$net_count - 1}]]
if {[llength $ranked] < $net_count} {
  error "the layout has [llength $ranked] routed nets, fewer than $net_count"
}
set wanted {}
foreach entry $ranked {
  dict set wanted [lindex $entry 1] 1
}
set extracted [read_spef_nets [required RC_EXTRACTED] $wanted]
set estimated [read_spef_nets [required RC_ESTIMATED] $wanted]

# input capacitance of every cell and macro pin on these nets (pF)
foreach liberty [required RC_LIBS] {
  read_liberty [readable $liberty]
}
set pin_caps {}
foreach net [$block getNets] {
  if {![dict exists $wanted [plain [$net getName]]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
      error "no liberty cell for [$master getName]"
    }
    set port [$cell find_liberty_port [[$iterm getMTerm] getName]]
    if {$port eq "NULL" || $port eq ""} {
      error "no liberty pin [[$iterm getMTerm] getName] on [$master getName]"
    }
    dict set pin_caps [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] \
      [get_property $port capacitance]
  }
}

# elmore delay (ps) from the driver to each load, with coupling grounded
proc elmore {net parasitics} {
  set drivers {}
  set loads {}
  foreach pin [dict get $parasitics pins] {
    lassign $pin name kind direction
    if {($kind eq "*I" && $direction eq "O") || ($kind eq "*P" && $direction eq "I")} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  if {[llength $drivers] != 1} {
    error "net $net has [llength $drivers] drivers"
  }
  set caps [dict get $parasitics caps]
  set nodes [dict create]
  foreach pin [dict get $parasitics pins] {
    dict set nodes [lindex $pin 0] {}
  }
  foreach resistor [dict get $parasitics resistors] {
    lassign $resistor from to ohms
    dict lappend nodes $from [list $to $ohms]
    dict lappend nodes $to [list $from $ohms]
  }
  foreach coupling [dict get $parasitics couplings] {
    lassign $coupling here there value
    if {![dict exists $nodes $here]} {
      set here $there
    }
    if {![dict exists $nodes $here]} {
      error "coupling [lrange $coupling 0 1] touches no node of net $net"
    }
    dict set caps $here [expr {[dict_value $caps $here] + $value}]
  }
  foreach load $loads {
    dict set caps $load [expr {[dict_value $caps $load] + [dict_value $::pin_caps $load]}]
  }

  set root [lindex $drivers 0]
  set parent [dict create $root {}]
  set order [list $root]
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach edge [dict get $nodes $node] {
      lassign $edge next ohms
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $ohms]
        lappend order $next
      }
    }
  }
  set downstream [dict create]
  foreach node [lreverse $order] {
    set sum [expr {[dict_value $downstream $node] + [dict_value $caps $node]}]
    dict set downstream $node $sum
    if {$node ne $root} {
      set above [lindex [dict get $parent $node] 0]
      dict set downstream $above [expr {[dict_value $downstream $above] + $sum}]
    }
  }
  set delay [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] above ohms
    dict set delay $node [expr {[dict get $delay $above] + $ohms * [dict get $downstream $node]}]
  }
  set result {}
  foreach load $loads {
    if {![dict exists $delay $load]} {
      error "load $load of net $net is not connected to its driver"
    }
    dict set result $load [dict get $delay $load]
  }
  return $result
}

# totals and delays
set extracted_pf 0.0
set estimated_pf 0.0
set nets_met 0
set pairs 0
set pairs_met 0
set ratios {}
foreach entry $ranked {
  set net [lindex $entry 1]
  foreach {name parasitics} [list extracted $extracted estimated $estimated] {
    if {![dict exists $parasitics $net]} {
      error "net $net is not in the $name parasitics"
    }
  }
  set extracted_pf [expr {$extracted_pf + [dict get $extracted $net total]}]
  set estimated_pf [expr {$estimated_pf + [dict get $estimated $net total]}]
  set reference [elmore $net [dict get $extracted $net]]
  set estimate [elmore $net [dict get $estimated $net]]
  set slowest {}
  dict for {load delay} $reference {
    if {![dict exists $estimate $load]} {
      error "load $load of net $net has no estimated delay"
    }
    if {$slowest eq "" || $delay > [dict get $reference $slowest]} {
      set slowest $load
    }
    incr pairs
    if {$delay > 0 && abs([dict get $estimate $load] / $delay - 1.0) <= $delay_limit} {
      incr pairs_met
    }
  }
  if {$slowest eq "" || [dict get $reference $slowest] <= 0} {
    error "net $net has no load with a wire delay"
  }
  set ratio [expr {[dict get $estimate $slowest] / [dict get $reference $slowest]}]
  lappend ratios $ratio
  if {abs($ratio - 1.0) <= $delay_limit} {
    incr nets_met
  }
}

# figures
set shortest [lindex $ranked end 0]
set longest [lindex $ranked 0 0]
set ratios [lsort -real $ratios]
set quantiles {}
foreach share {0.05 0.25 0.5 0.75 0.95} {
  lappend quantiles [format %.2f [lindex $ratios [expr {int($share * ([llength $ratios] - 1))}]]]
}
set error_pct [expr {100.0 * ($estimated_pf / $extracted_pf - 1.0)}]
set capacitance_met [expr {abs($estimated_pf / $extracted_pf - 1.0) <= $capacitance_limit}]
set delay_met [expr {$nets_met >= ceil($delay_share * $net_count)}]
puts [format "check_rc: table %s on %s, %d longest routed nets (%.0f to %.0f um)" \
  $::env(RC_TABLE) [file tail $::env(RC_DEF)] $net_count $shortest $longest]
puts [format "check_rc: capacitance estimated %.2f pF, extracted %.2f pF, %+.1f%% (limit %.0f%%): %s" \
  $estimated_pf $extracted_pf $error_pct [expr {100 * $capacitance_limit}] [expr {$capacitance_met ? "PASS" : "FAIL"}]]
puts [format "check_rc: wire delay to the slowest load within %.0f%% on %d of %d nets (limit %d): %s" \
  [expr {100 * $delay_limit}] $nets_met $net_count [expr {int(ceil($delay_share * $net_count))}] \
  [expr {$delay_met ? "PASS" : "FAIL"}]]
puts "check_rc: estimated over extracted delay at 5, 25, 50, 75 and 95%: $quantiles"
puts [format "check_rc: every load within %.0f%% on %d of %d driver-to-load pairs" \
  [expr {100 * $delay_limit}] $pairs_met $pairs]
if {$capacitance_met && $delay_met} {
  puts "check_rc: PASS"
} else {
  puts "check_rc: FAIL"
  exit 1
}
