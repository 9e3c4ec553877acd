# nets that break an antenna rule by sign-off's reckoning, one a line
foreach name {ANTENNA_LEFS ANTENNA_DEF ANTENNA_REPORT ANTENNA_NETS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
foreach lef $::env(ANTENNA_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_DEF)

set count [check_antennas -report_file $::env(ANTENNA_REPORT)]
set handle [open $::env(ANTENNA_REPORT)]
set text [read $handle]
close $handle

# a net's entry runs from its "Net:" line to the next
set nets {}
set net ""
foreach line [split $text \n] {
  if {[regexp {^Net:\s+(\S+)\s*$} $line -> name]} {
    set net $name
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq ""} {
      error "a violation before any net in $::env(ANTENNA_REPORT)"
    }
    if {$net ni $nets} {
      lappend nets $net
    }
  }
}
if {[llength $nets] != $count} {
  error "the checker counts $count nets, and its report names [llength $nets]"
}
set handle [open $::env(ANTENNA_NETS) w]
foreach name $nets {
  puts $handle $name
}
close $handle
puts "antenna_find: [llength $nets] nets break a rule[expr {[llength $nets] ? ": [join $nets { }]" : ""}]"
