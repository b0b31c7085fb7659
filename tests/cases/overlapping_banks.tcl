# Bad input for the flow: the planned macro placement, then bank 1 moved onto bank 0
source $::env(PROJECT_DIR)/flow/macro_place.tcl
set banks [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist]
set target [[lindex $banks 0] getBBox]
[lindex $banks 1] setPlacementStatus PLACED
[lindex $banks 1] setLocation [expr {[$target xMin] + 100000}] [$target yMin]
[lindex $banks 1] setPlacementStatus FIRM
