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

# STAGE_LAYOUT is the flow's database of a stage, timed as the flow times it:
# the stage's own constraints, the estimation table and the estimate named by
# STAGE_PARASITICS (placement or global_routing). Or it is the final DEF with
# extracted wires in STAGE_PARASITICS (a spef), timed as sign-off does.
set layout [readable [required STAGE_LAYOUT]]
set parasitics [required STAGE_PARASITICS]
foreach liberty [required STAGE_LIBS] {
  read_liberty [readable $liberty]
}
if {[file extension $layout] eq ".def"} {
  foreach lef [required STAGE_LEFS] {
    read_lef [readable $lef]
  }
  read_def $layout
} else {
  read_db $layout
}

if {$parasitics in {placement global_routing}} {
  read_sdc [readable [required STAGE_SDC]]
  source [readable [required STAGE_TABLE]]
  if {$parasitics eq "global_routing" && ![grt::have_routes]} {
    error "$layout has no global routes"
  }
  estimate_parasitics -$parasitics
  set source "[file tail $layout] with [file tail $::env(STAGE_SDC)] and the $parasitics estimate of $::env(STAGE_TABLE)"
} else {
  read_spef [readable $parasitics]
  foreach {name value} {SIGNOFF_MODE func SIGNOFF_CORNER ss_100C_1v60 SIGNOFF_ROLE slow} {
    set ::$name $value
    set ::env($name) $value
  }
  set ::clock_tree_built 1
  read_sdc [readable [required STAGE_SDC]]
  set_propagated_clock [all_clocks]
  set source "[file tail $layout] with [file tail $::env(STAGE_SDC)], [file tail $parasitics] and propagated clocks"
}

# worst setup slack at each endpoint, over its path groups; recovery and
# removal checks are left out
set worst {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  if {[$end check_role] ni {setup {output setup}}} {
    continue
  }
  set pin [string map {\\ {}} [get_full_name [$end pin]]]
  set slack [expr {[$end slack] * 1e9}]
  if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
    dict set worst $pin $slack
  }
}
if {[dict size $worst] == 0} {
  error "no setup endpoint in $layout"
}

set output [required STAGE_OUTPUT]
file mkdir [file dirname $output]
set handle [open $output.part w]
puts $handle "# setup slack (ns) at the slow corner by endpoint: $source"
foreach pin [lsort [dict keys $worst]] {
  puts $handle [format "%s %.4f" $pin [dict get $worst $pin]]
}
close $handle
file rename -force $output.part $output
puts "stage_slack: [dict size $worst] endpoints in $output"
