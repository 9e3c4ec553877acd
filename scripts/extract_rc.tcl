source [file join [file dirname [info script]] rc_session.tcl]

# RC_RULES is kit for sign-off's extraction, or table for the estimate that
# the table in RC_TABLE gives on the same routed wires
set spef [required RC_SPEF]
switch -- [required RC_RULES] {
  kit {
    extract $kit_rules $nominal_cuts $spef
  }
  table {
    set table [read_table [required RC_TABLE]]
    set rules [file rootname $spef].rules
    write_table_rules $table $rules
    set cut_ohms {}
    foreach cut $cuts {
      dict set cut_ohms $cut [expr {1000.0 * [dict get $table $cut r]}]
    }
    extract $rules $cut_ohms $spef
  }
  default {
    error "RC_RULES must be kit or table"
  }
}
puts "extract_rc: [required RC_RULES] wires of [file tail $::env(RC_DEF)] in $spef"
