# setup margin of a stage, from the margin tables; the flow's repair helper
# passes it on as -setup_margin
# SETUP_MARGINS_FILE may name several tables: the stage then repairs to the
# largest of their margins, so that no table's margin goes unmet.
proc use_setup_margin {stage} {
  set margin {}
  set sources {}
  foreach path $::env(SETUP_MARGINS_FILE) {
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set found {}
    foreach line $lines {
      if {[regexp {^(\S+)\s+(-?[0-9]+\.[0-9]+)\s+[0-9]+\.[0-9]+$} $line -> name value] && $name eq $stage} {
        set found $value
        break
      }
    }
    if {$found eq ""} {
      error "no setup margin for $stage in $path"
    }
    lappend sources "$found ns from $path"
    if {$margin eq "" || $found > $margin} {
      set margin $found
    }
  }
  if {$margin eq ""} {
    error "no setup margin table in SETUP_MARGINS_FILE"
  }
  set ::env(SETUP_SLACK_MARGIN) $margin
  puts "setup margin at $stage: $margin ns ([join $sources {, }])"
}
