# Slack and congestion after global routing

report_tns -digits 3
foreach corner {slow fast} {
  puts "Worst slack by group at the $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# The congestion map is only in memory here, so it is dumped for the run record's picture.
if {[catch {gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_grt_congestion.csv} message]} {
  puts "No congestion map: $message"
}
