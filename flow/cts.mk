# Clock tree settings

# The kit's fanout limit of 8 holds on the tree too, so a leaf buffer takes at most 8 sinks, and
# the trunk from the south pin to the die centre is buffered every 100 um.
# CTS_ARGS replaces the flow's own flags, so they are all repeated here. Gated branches are
# balanced by level against free ones. Without a non-default rule on the trunk, repair after the
# tree cannot stop at ODB-0445.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -balance_levels -apply_ndr none

# Port budgets follow the built tree, so timing is repaired in the hook after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export TREE_SDC = $(PROJECT_DIR)/constraints/oviedo_tsb.sdc

# repair
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 20
