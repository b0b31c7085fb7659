# One mode's constraints written out as a single SDC, with the port budgets resolved on this layout's tree

source scripts/handoff_corner.tcl
foreach name {HANDOFF_MODE HANDOFF_SDC} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set mode constraints/$::env(HANDOFF_MODE).sdc
if {![file readable $mode]} {
  stop "no $mode"
}

# The budgets refer to the register nearest the mean clock arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_sdc $mode
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_SDC)
