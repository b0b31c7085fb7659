# Synthesis with our own ABC script

# The flow's preamble picks abc_area.script or abc_speed.script and writes the choice into abc_args,
# so we swap in our script each time that list is written, and then run the flow's own synthesis.
set own_abc_script [file join [file dirname [file normalize [info script]]] synth_abc.script]
set own_abc_script_set 0

proc use_own_abc_script {args} {
  set position [lsearch -exact $::abc_args -script]
  if { $position < 0 } {
    error "abc_args holds no -script to replace"
  }
  lset ::abc_args [expr { $position + 1 }] $::own_abc_script
  set ::own_abc_script_set 1
}
trace add variable ::abc_args write use_own_abc_script

source $::env(SCRIPTS_DIR)/synth.tcl

# A flow that names its ABC arguments otherwise would map with its own script unnoticed.
if { !$own_abc_script_set } {
  error "abc_args was never written, so the netlist was not mapped with [file tail $own_abc_script]"
}
