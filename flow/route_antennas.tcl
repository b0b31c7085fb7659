# Antenna repair after detailed routing

# Filler stands in every gap by now, so it is taken out to give the diodes room and put back after.
# In run r3 one round left one net at a ratio of 227 against 200, so up to three rounds run, each
# with a tenth of margin on the ratio. A round runs only while the router's check finds a violation:
# in run r5 the repair still reported work after a check that found none, and a third detailed
# route of 15 minutes followed for nothing.
remove_fillers
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  detailed_route {*}$::all_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
