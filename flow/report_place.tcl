# Placed timing at the slow corner, with the worst paths of each clock

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
puts "Placed timing in $report"
