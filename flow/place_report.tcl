# setup at the slow corner after placement
set report $::env(REPORTS_DIR)/3_place_slow.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -format end -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 3 -endpoint_path_count 1 \
  -sort_by_slack -fields {fanout capacitance slew} -digits 3 >> $report
