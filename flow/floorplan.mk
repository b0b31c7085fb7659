# Floorplan, macro, pin and power grid settings

# core 2970.24 x 1980.72 um (6188 sites by 524 rows), 3:2, 52% utilization with the first
# synthesis' 1.886 mm2 of logic (scan registers counted), 15% for the tree and repair, and
# 0.888 mm2 of SRAM
export DIE_AREA = 0 0 2990.40 2003.40
export CORE_AREA = 10.08 11.34 2980.32 1992.06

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
