# mux-D scan flip-flops in place of plain ones
# Every flip-flop of the kit has a scan twin of the same name with a
# leading "s" (dfrtp and sdfrtp, edfxtp and sedfxtp). The twin has two more
# pins, so the cell is made anew under its old name and wired as before.
# SCE joins scan_en here, SCD is wired when the chains are stitched.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set dont_use $::env(DONT_USE_CELLS)

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} [$master getName] -> prefix kind drive]} {
    continue
  }

  # same drive, else the nearest that the cell list allows
  set twin NULL
  foreach size [list $drive 2 1 4] {
    set name ${prefix}s${kind}_$size
    if {[lsearch -exact $dont_use $name] < 0 && [set twin [$db findMaster $name]] != "NULL"} {
      break
    }
  }
  if {$twin == "NULL"} {
    error "no scan twin for [$master getName] ([$inst getName])"
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flip-flops swapped for scan flip-flops"
