# Antenna repair after detailed routing

# Filler stands in every gap by now, so it is taken out to give the diodes room and put back after.
# In run r3 one round left one net at a ratio of 227 against 200, so up to three rounds run, each
# with a tenth of margin on the ratio, and the loop ends at the first round that adds no diode.
remove_fillers
for {set round 1} {$round <= 3} {incr round} {
  if {![repair_antennas -ratio_margin 10]} break
  detailed_route {*}$::all_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
