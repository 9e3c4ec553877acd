#!/usr/bin/env tclsh

if {[llength $argv] < 2} {
  puts stderr "usage: check_repair_margins.tcl MARGINS REPAIR_TABLE..."
  exit 2
}
set argv [lassign $argv margins_path]

proc read_margins {path} {
  set margins {}
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {![regexp {^(place|cts|grt)\s+(-?[0-9]+\.[0-9]+)\s+([0-9]+\.[0-9]+)$} $line -> stage margin window]
        || [dict exists $margins $stage]} {
      error "unparsed line in $path: $line"
    }
    dict set margins $stage $margin
  }
  close $handle
  foreach stage {place cts grt} {
    if {![dict exists $margins $stage]} {
      error "no margin for $stage in $path"
    }
  }
  return $margins
}

# the flow repairs each stage to the largest margin of its tables
if {[catch {
  set own [read_margins $margins_path]
  set targets {}
  foreach path $argv {
    dict for {stage margin} [read_margins $path] {
      if {![dict exists $targets $stage] || $margin > [dict get $targets $stage]} {
        dict set targets $stage $margin
      }
    }
  }
  set low 0
  foreach stage {place cts grt} {
    set target [dict get $targets $stage]
    set margin [dict get $own $stage]
    set verdict [expr {$target >= $margin ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      incr low
    }
    puts [format "check_repair_margins: %-5s repair target %.2f ns, margin %.2f ns: %s" $stage $target $margin $verdict]
  }
} message]} {
  puts "check_repair_margins: $message"
  puts "check_repair_margins: FAIL"
  exit 1
}

puts "check_repair_margins: repair tables [join [lmap path $argv {file tail $path}] {, }], margins [file tail $margins_path]"
if {$low} {
  puts "check_repair_margins: FAIL"
  exit 1
}
puts "check_repair_margins: PASS"
