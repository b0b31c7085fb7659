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

# The congestion map exists only in this session, so its picture is taken here.
set ::congestion_image {
  if {[catch {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    gui::fit
    save_image -width 1400 $::env(REPORTS_DIR)/5_1_grt_congestion.png
    gui::dump_heatmap Routing $::env(REPORTS_DIR)/5_1_grt_congestion.csv
  } message]} {
    puts "No congestion picture: $message"
  }
}
if {[catch {gui::show $::congestion_image false} message]} {
  puts "No congestion picture: $message"
}
