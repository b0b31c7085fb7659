# Parasitics and timing of a routed database, in a session that writes no database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/eco_timing.tcl
set_thread_count $::env(NUM_CORES)
eco_read_design $::env(ECO_SOURCE)

# The extractor rewrites every net's wire in its own order and drops the router's patches, so a
# database that has been extracted must never be routed or saved. This session only writes SPEF.
eco_extract $::env(ECO_NAME)
eco_read_timing $::env(ECO_NAME)
eco_report $::env(ECO_NAME)
