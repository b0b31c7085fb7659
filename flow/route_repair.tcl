# Slew, capacitance and timing repair on global-route parasitics

# The flow's own repair here has no bound, and on this design it ran for most of an hour at the tree
# stage without moving the worst slack, so setup repair gets -max_iterations 300 (in run r3 it then
# ended after 25 minutes). Hold is repaired last so that the delay cells see the final setup picture.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations 300
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/route_report.tcl
