# antenna repair on the global routes
# The ratio margin keeps each net 30% below the rule, for what detailed
# routing adds; the flow's own repair, without a margin, is skipped.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
