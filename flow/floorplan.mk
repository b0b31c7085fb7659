# Floorplan, macro, pin and power grid settings

# Core 3549.60 x 2366.28 um (7395 sites by 626 rows), 3:2, 8.399 mm2. The routed design of run r7 held
# 3.459 mm2 of standard cells beside 0.888 mm2 of SRAM, 54.51% of the earlier core of 7.975 mm2, and
# would take 51.76% of this one.
export DIE_AREA = 0 0 3569.76 2388.96
export CORE_AREA = 10.08 11.34 3559.68 2377.62

export MAKE_TRACKS = $(PROJECT_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl

# keep-out around each macro: wide on its pin edge, narrow elsewhere
export MACRO_PIN_HALO = 40
export MACRO_EDGE_HALO = 10
export MACRO_PLACE_HALO = $(MACRO_EDGE_HALO) $(MACRO_EDGE_HALO)
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PRE_TAPCELL_TCL = $(PROJECT_DIR)/flow/check_macros.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/tapcell.tcl

export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_supply.tcl

# targets that scripts/check_floorplan.tcl holds the placed design to
export CORE_ASPECT = 1.5
export UTILIZATION_LIMIT = 52
export ECO_ROOM_UM2 = 5000
