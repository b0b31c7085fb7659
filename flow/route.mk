# Global and detailed routing settings

# The layer adjustments are in the floorplan's FASTROUTE_TCL, which the global router reads again.
# Overflow stops the stage, since global_route runs without -allow_congestion.
# Repair after global routing is our own hook, with a bound on setup repair. Antennas are repaired in
# the same hook after it, as the flow orders them, since repair_design stops with EST-0104 once the
# antenna repair has changed the routes.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_repair.tcl

# The pictures of the global-route and final stages come from OpenROAD's GUI, which aborts
# without a display.
export QT_QPA_PLATFORM = offscreen

# Filler cells go in before detailed routing, so the antenna repair after it is our own hook,
# which takes the filler out to make room for diodes and puts it back.
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_fill.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_antennas.tcl
export DETAILED_ROUTE_END_ITERATION = 30
