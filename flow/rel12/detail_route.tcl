source [file join [file dirname [info script]] clock_query.tcl]

# clk tree sizes taken again on the routed wires
# Placement wires put some tree nets 20 to 37% over their extracted load
# (taps by the memories among them, run p04), so the routed block's arrivals
# spread wider than the tree's balance had them. With REL12_ROUTE_BALANCE,
# each level from the roots down is sized once more on the extracted wires,
# and only the nets of cells that changed or moved are routed again.
if {$::env(REL12_ROUTE_BALANCE)} {
  set block [ord::get_db_block]
  set spef [file join $::env(RESULTS_DIR) 5_2_tree.spef]
  extract_parasitics -ext_model_file $::env(REL12_RCX_RULES)
  write_spef $spef
  read_spef $spef
  set_propagated_clock [all_clocks]
  global_route -start_incremental

  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set tree_cells [concat {*}[clock_levels]]
  foreach inst $tree_cells {
    $inst setDoNotTouch 0
  }
  balance_tree "on the routed wires"
  foreach inst $tree_cells {
    $inst setDoNotTouch 1
  }
  detailed_placement

  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $now} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "clock tree: $changed cells resized or moved on the routed wires, [dict size $nets] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc [file join $::env(REPORTS_DIR) 5_route_drc_tree.rpt] -droute_end_iter 64 -verbose 1
  check_depth
}
