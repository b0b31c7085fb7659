# Parasitics and timing of a routed database, in a session that writes no database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/postroute_timing.tcl
set_thread_count $::env(NUM_CORES)
postroute_read_design $::env(POSTROUTE_SOURCE)

# The extractor rewrites every net's wire in its own order and drops the router's patches, so a
# database that has been extracted must never be routed or saved. This session only writes SPEF.
postroute_extract $::env(POSTROUTE_NAME)
postroute_read_timing $::env(POSTROUTE_NAME)
postroute_report $::env(POSTROUTE_NAME)
