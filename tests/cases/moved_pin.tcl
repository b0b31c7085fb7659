# Bad input for scripts/check_floorplan.tcl: hit0_valid moved from the west edge to the east edge
read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name hit0_valid -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] 300] \
  -pin_size {1.0 0.2} -force_to_die_boundary
file mkdir [file dirname $::env(CHECK_ODB)]
write_db $::env(CHECK_ODB)
