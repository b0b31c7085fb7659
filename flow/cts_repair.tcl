# Timing repair after the clock tree

source $::env(PROJECT_DIR)/flow/cts_tree.tcl

# The port delays count from the mean arrival at the registers, which exists only once the tree
# is built. Reading the SDC again creates the clocks again, and as ideal ones.
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# Setup repair is bounded: on the placement of commit a3b21bd the worst slack stopped at -0.743 ns after
# about 300 iterations, and the next 1,700 took 40 minutes for 4% of the TNS. With -max_iterations 600
# the repair of run r3 ended after 16 minutes. Hold is repaired below.
repair_timing_helper -setup -max_iterations 600

# Setup repair strings dozens of rebuffer cells in series on some paths and then fails on them.
# One such chain of 33 cells cost about 4.2 ns, so every rebuffer cell between two others is
# removed, and slew, fanout and hold are repaired once more.
set chained {}
foreach cell [get_cells -quiet rebuffer*] {
  set name [get_full_name $cell]
  set driven 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/A]] -filter "direction == output"] {
    if {[string match rebuffer* [get_full_name [get_cells -of_objects $pin]]]} { set driven 1 }
  }
  set driving 0
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
    if {[string match rebuffer* [get_full_name [get_cells -of_objects $pin]]]} { set driving 1 }
  }
  if {$driven && $driving} {
    lappend chained $name
  }
}
puts "Removing [llength $chained] chained rebuffer cells"
if {[llength $chained]} {
  remove_buffers {*}$chained
}

# Weak drivers, with the slack bound of this stage
set ::env(WEAK_DRIVER_SLACK) $::env(CTS_WEAK_DRIVER_SLACK)
set ::env(WEAK_DRIVER_PREFIX) weak_tree
source $::env(PROJECT_DIR)/flow/weak_drivers.tcl
repair_design_helper
repair_timing_helper -hold

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Tree and slack, one corner at a time, since a report over both mixes their latencies.
report_tns -digits 3
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3
  report_clock_latency -scenes $corner -digits 3
  puts "Worst slack by group at the $corner corner"
  report_checks -path_delay max -scenes $corner -format slack_only -digits 3
  report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 3
report_design_area
