# Placement settings

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's default congestion target is never reached on this block. In placement p14 it spent
# 11 routability rounds, 1,172 of its 1,570 iterations, to bring the estimate from 1.120 to 1.090,
# and global routing of the result found no overflow. At 1.10 the same netlist stops at round 4.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.10

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl
