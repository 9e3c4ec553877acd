# cut resistance of the kit's nominal technology lef, which sign-off's
# extraction uses at every corner; the flow's lef gives the cuts none
proc use_kit_cut_resistance {kit} {
  set path $kit/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
  if {![file isfile $path]} {
    error "cannot read $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  set cuts {mcon via via2 via3 via4}
  set ohms {}
  set layer {}
  foreach line [split $text \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer {}
    } elseif {$layer in $cuts && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> value]} {
      dict set ohms $layer $value
    }
  }
  set tech [ord::get_db_tech]
  foreach cut $cuts {
    if {![dict exists $ohms $cut]} {
      error "no resistance for $cut in $path"
    }
    [$tech findLayer $cut] setResistance [dict get $ohms $cut]
  }
}
