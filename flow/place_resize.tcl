# Data transition limit for the placement stage's design repair (PRE_RESIZE_TCL).
#
# The placed paths of run r9 failed on small gates that drive long wires: a nor4_1 on 53 fF took
# 1.29 ns on bank 6's path into its stub FIFO, and a nor4_1 on 47 fF took 1.07 ns on crossbar lane 4's
# path into lane 7's read pointer. The library's own limit (2.5 ns, less the 20% slew margin) lets such
# gates stand, and the first setup repair only comes after the clock tree. With this limit in force for
# the repair after global placement, such drivers are upsized or buffered here. The limit is set for
# this stage only and is not in the SDC, so that later stages and sign-off keep the library's limit.
set_max_transition $::env(PLACE_SLEW_LIMIT) [current_design]
puts "Placement repair: data transition limit $::env(PLACE_SLEW_LIMIT) ns, less the slew margin of $::env(SLEW_MARGIN)%"
