# Clock tree settings

# The kit's fanout limit of 8 holds on the tree too, so a leaf buffer takes at most 8 sinks.
# Buffers stand 450 um apart: at 300 um the tree was 10 to 11 buffers deep from the die centre,
# and 450 um took 0.18 ns off the latest pins at the slow corner and 0.13 ns off the earliest.
# The cluster diameter is left to the tree builder.
# The builder puts the 694 clock gates on its macro tree, which by default takes groups of 4 over
# up to 840 um. Groups of 8 within 100 um make that tree as deep as the register tree.
# CTS_ARGS replaces the flow's own flags, so they are all repeated here. Without a non-default
# rule on the trunk, repair after the tree cannot stop at ODB-0445.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 450
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $(CTS_BUF_DISTANCE) -apply_ndr none \
  -macro_clustering_size $(CTS_CLUSTER_SIZE) -macro_clustering_max_diameter 100

# Leaves more than this ahead of the latest clk_core pin are padded (ns). The trim's estimate missed
# the extracted leaf arrivals of run r11 by up to 0.16 ns, and post-route repair pads leaves over 0.57 ns.
export CTS_SKEW_WINDOW = 0.40

# Clock wire RC of the trim (kohm and pF per um). On the tree of run r11 this estimate came within
# 0.16 ns of the extracted arrival at every leaf and within 0.06 ns at the latest pin.
export CTS_TRIM_WIRE_RES = 6.6E-04
export CTS_TRIM_WIRE_CAP = 1.7E-04

# SRAM clock pins go on register leaves, and the tree is mended before timing repair.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_detach.tcl

# Port budgets follow the built tree, so timing is repaired in the hook after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_repair.tcl
export TREE_SDC = $(PROJECT_DIR)/constraints/oviedo_tsb.sdc

# The weak-driver rule of the placement stage runs again after setup repair, on paths within this slack
# (ns): the drivers that the post-route repair of run r11 took had 0.08 to 0.63 ns here.
export CTS_WEAK_DRIVER_SLACK = 0.75

# repair
# Slew and capacitance are repaired with a fifth of margin, because the limits at SRAM pins (0.595 ns,
# 64 fF) were missed by up to 1.07 ns and 79.5 fF on the routed layout of run r1 after a repair to the
# exact limits on estimated wires.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 20
