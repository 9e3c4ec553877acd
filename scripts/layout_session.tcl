# a routed layout at one sign-off corner and mode, with extracted wires

proc required {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "cannot read $path"
  }
  return $path
}

# sign-off corners: Liberty corner, extraction rules and role
set corners {
  ss_100C_1v60 {max slow}
  tt_025C_1v80 {nom typical}
  ff_n40C_1v95 {min fast}
}
set corner [required LAYOUT_CORNER]
if {![dict exists $corners $corner]} {
  error "$corner is not a sign-off corner"
}
lassign [dict get $corners $corner] rc role

set kit [file join [required PDK_ROOT] sky130A]
foreach lef [required LAYOUT_LEFS] {
  read_lef [readable $lef]
}
read_liberty [readable $kit/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib]
foreach liberty [required LAYOUT_MACRO_LIBS] {
  read_liberty [readable $liberty]
}
read_def [readable [required LAYOUT_DEF]]

# parasitics from the kit's rules for this corner
set spef [required LAYOUT_SPEF]
file mkdir [file dirname $spef]
source [file join [file dirname [info script]] kit_cuts.tcl]
use_kit_cut_resistance $kit
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file [readable $kit/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre]
write_spef $spef
read_spef $spef

# constraints, with the variables that sign-off sets
set mode [required LAYOUT_MODE]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
read_sdc [readable [required LAYOUT_SDC]]
set_propagated_clock [all_clocks]
puts "layout: [file tail $::env(LAYOUT_DEF)] at $corner ($role, $rc wires), mode $mode"

# driver pins whose nets the parasitics leave out, wholly or in part
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set drivers {}
  set counted 0
  foreach line [split $text "\n"] {
    if {$line eq ""} {
      continue
    } elseif {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr counted $count
    } elseif {[regexp {^ (\S+)$} $line -> pin]} {
      lappend drivers $pin
    } elseif {![regexp {^  \S+$} $line]} {
      error "unparsed line in the parasitic annotation report: $line"
    }
  }
  if {[llength $drivers] != $counted} {
    error "the parasitic annotation report lists [llength $drivers] drivers and counts $counted"
  }
  return $drivers
}

# every pin of each clock tree, from the clock ports down through buffers,
# inverters, gates and muxes to the clock pins of registers and macros;
# returns the tree's own pins, the clock pins at its ends and its drivers
proc clock_network {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
        error "clock [get_name $clock] has no source port in the layout"
      }
      lappend nets [$bterm getNet]
    }
  }
  set tree_pins {}
  set drivers [lmap net $nets {[lindex [$net getBTerms] 0] getName}]
  set sink_pins {}
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$inst getMaster] isBlock] || ([$inst findITerm CLK] != "NULL" && [$inst findITerm GCLK] == "NULL")} {
        lappend sink_pins $pin
        continue
      }
      lappend tree_pins $pin
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend drivers "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[llength $sink_pins] == 0} {
    error "no register or macro clock pin found"
  }

  # every net of the trees carries its extracted wires
  set missing {}
  foreach pin [unannotated_drivers] {
    if {$pin in $drivers} {
      lappend missing $pin
    }
  }
  if {[llength $missing] > 0} {
    error "clock nets without extracted parasitics, driven by: [join $missing {, }]"
  }
  return [list $tree_pins $sink_pins $drivers]
}
