# Antenna repair after detailed routing

# Filler stands in every gap by now, so it is taken out to give the diodes room and put back after.
remove_fillers
if {[repair_antennas]} {
  detailed_route {*}$::all_args
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
