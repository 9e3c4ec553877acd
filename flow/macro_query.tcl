proc dbu_per_micron {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# curve memories ordered by nozzle column: lane i holds column i, and with
# four lanes its second memory (gen_col[1]) holds column i + 4
proc curve_macros {} {
  set found {}
  set lanes 0
  foreach inst [block_macros] {
    set name [$inst getName]
    if {![regexp {gen_lane\\?\[(\d+)\\?\].*gen_col\\?\[(\d+)\\?\].*u_curve_sram} $name -> lane column]} {
      continue
    }
    lappend found [list $lane $column $inst]
    set lanes [expr {max($lanes, $lane + 1)}]
  }
  set ordered {}
  foreach entry $found {
    lassign $entry lane column inst
    lappend ordered [list [expr {$lane + $lanes * $column}] $inst]
  }
  set ordered [lsort -integer -index 0 $ordered]
  if {[llength $ordered] != 8} {
    error "expected 8 curve memories, found [llength $ordered]"
  }
  set macros {}
  foreach entry $ordered {
    lappend macros [lindex $entry 1]
  }
  return $macros
}

proc named_macro {pattern} {
  set found {}
  foreach inst [block_macros] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one memory matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc status_macro {} {
  return [named_macro *u_status_sram*]
}

proc tile_macro {} {
  return [named_macro *u_tile_sram*]
}

# the bus channel lies between the memories of columns 1 and 2
proc bus_channel {} {
  lassign [curve_macros] column0 column1 column2
  return [list [[$column1 getBBox] xMax] [[$column2 getBBox] xMin]]
}

# rows of these memories routed cleanly with their top edge 0.8 um above a
# multiple of 6.9 um, and overflowed at 2.5 and 3.6 um, so every memory top
# is held to that grid
proc sram_top_grid {} {
  set dbu [dbu_per_micron]
  return [list [expr {round(6.9 * $dbu)}] [expr {round(0.8 * $dbu)}]]
}

proc snap_top_down {top} {
  lassign [sram_top_grid] pitch offset
  return [expr {($top - $offset) / $pitch * $pitch + $offset}]
}

proc snap_top_up {top} {
  lassign [sram_top_grid] pitch offset
  return [expr {($top - $offset + $pitch - 1) / $pitch * $pitch + $offset}]
}
