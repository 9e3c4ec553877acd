source [file join [file dirname [info script]] clock_query.tcl]

# power recovery on the global routes, down to the stage's setup margin;
# with REL12_GRT_BALANCE the tree's sizes are taken again on them first
# (tried in run p04 and not used: setup fell by 0.5 ns)
estimate_parasitics -global_routing
global_route -start_incremental
if {$::env(REL12_GRT_BALANCE)} {
  set tree_cells [concat {*}[clock_levels]]
  foreach inst $tree_cells {
    $inst setDoNotTouch 0
  }
  set_propagated_clock [all_clocks]
  balance_tree "on the global routes"
  foreach inst $tree_cells {
    $inst setDoNotTouch 1
  }
  detailed_placement
}
repair_timing -recover_power 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental

check_depth

source [file join [file dirname [info script]] .. antennas.tcl]
