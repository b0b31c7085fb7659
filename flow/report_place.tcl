# Placed timing at the slow corner (setup) and the fast corner (hold), with the worst paths

set report $::env(REPORTS_DIR)/3_place_timing.rpt
estimate_parasitics -placement

set channel [open $report w]
foreach clock {clk_core hclk} {
  set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  puts $channel [format "%-8s setup: %6d endpoints fail, TNS %.3f ns" $clock [llength $paths] $total]
}
close $channel

report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
puts "Placed timing in $report"
