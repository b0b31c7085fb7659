# Global and detailed routing settings

# The layer adjustments are in the floorplan's FASTROUTE_TCL, which the global router reads again.
# Overflow stops the stage, since global_route runs without -allow_congestion.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# The first full pass skips repair after global routing to reach detailed routing in time, so
# setup, hold and slew are repaired only after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_report.tcl

# The pictures of the global-route and final stages come from OpenROAD's GUI, which aborts
# without a display.
export QT_QPA_PLATFORM = offscreen

# Filler cells go in before detailed routing, which leaves no room for diodes after it, so
# antennas are repaired at global routing only.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_fill.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 30
