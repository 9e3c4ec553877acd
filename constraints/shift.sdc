source /opt/signoff/sdc.tcl

# switches, as tcl or environment variables
# sign-off sets SIGNOFF_ROLE, which counts as slow when unset
set role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

# clocks
create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name hclk -period 50.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test controls
# shift holds scan_mode high, so the reset pins act without synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# shift holds scan_en high, so every flip-flop takes its chain input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# the tester holds both resets released while the chains shift; with scan_mode
# high a pulse would clear the chains directly.
set_case_analysis 1 [get_ports {rst_n hrst_n}]

# boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# functional ports
# the tester drives and samples them at the scan ports' budget
set core [at_mean_arrival clk]
set core_inputs [get_ports {px_valid px_last px_data[*] wf_in[*]}]
set core_outputs [get_ports {px_ready wf_out[*] st_*}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.5 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

set head [at_mean_arrival hclk]
set head_outputs [get_ports {hd_valid hd_last hd_data[*]}]
set_input_delay {*}$head -max 10.0 [get_ports hd_ready]
set_input_delay {*}$head -min 0.5 [get_ports hd_ready]
set_output_delay {*}$head -max 10.0 $head_outputs
set_output_delay {*}$head -min 0.0 $head_outputs

# scan ports, on the clock of their chain
# chain i runs from scan_in[i] to scan_out[i] on one clock; a chain not yet
# stitched reaches no register and stays on clk
set outside(clk) $core
set outside(hclk) $head
set head_cells [lmap cell [all_registers -clock hclk -cells] { get_full_name $cell }]
for {set chain 0} {$chain < 8} {incr chain} {
    set clock clk
    foreach cell [get_cells -quiet -of_objects [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only -flat]] {
        if {[get_full_name $cell] in $head_cells} { set clock hclk }
    }
    set_input_delay {*}$outside($clock) -max 10.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside($clock) -min 0.5 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside($clock) -max 10.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside($clock) -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# crossings between clk and hclk
# no chain joins flip-flops of the two clocks, so the paths between them are the
# functional crossings, which the scan flip-flops do not capture while shifting.
# they keep the bound of one shift period.
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay -ignore_clock_latency 50.0 -from [get_clocks hclk] -to [get_clocks clk]
# the two clock trees are not balanced against each other, and nothing on
# these paths is captured in shift, so no hold applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05
# the macros have typical views only
set memories [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories
# read access at the slow corner taken as 2.2 times its typical figure
if {$role eq "slow"} {
    set_timing_derate -late -cell_delay 2.2 $memories
}

# transition limits
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.6 [all_clocks]
