# Placement settings

export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# The placer's default congestion target is never reached on this block. In placement p14 it spent
# 11 routability rounds, 1,172 of its 1,570 iterations, to bring the estimate from 1.120 to 1.090,
# and global routing of the result found no overflow. At 1.10 the same netlist stops at round 4.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 1.10

# The repair after global placement works to a data transition limit of 0.75 ns, less the slew margin
# of 20%, so 0.6 ns (flow/place_resize.tcl). On r9's global placement this took the placed slack from
# -0.575 ns to -0.042 ns (runs/ record "Placement slew limit").
export PRE_RESIZE_TCL = $(PROJECT_DIR)/flow/place_resize.tcl
export PLACE_SLEW_LIMIT = 0.75

# Weak drivers on long wires: the post-route repair's bounds (slow-corner slew in ns, load in fF), which
# flow/weak_drivers.tcl applies after the placement repair and again after the tree, on estimated parasitics.
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/weak_drivers.tcl
export WEAK_DRIVER_SLEW = 0.5
export WEAK_DRIVER_LOAD_FF = 20
export WEAK_DRIVER_SMALL_SLEW = 0.25
export WEAK_DRIVER_SMALL_LOAD_FF = 80
export WEAK_DRIVER_HEAVY_FF = 150
export WEAK_DRIVER_SCALE = 0.85
export WEAK_DRIVER_SLACK = 1.0
export WEAK_DRIVER_PREFIX = weak_place
export WEAK_DRIVER_PARASITICS = placement

export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl
