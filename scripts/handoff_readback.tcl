# The abstract and the timing models of one revision, read back as a top would read them

if {![info exists ::env(HANDOFF_DIR)]} {
  puts "FAIL HANDOFF_DIR is not set"
  exit 1
}
set dir $::env(HANDOFF_DIR)
set failed 0

foreach lef [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $dir/oviedo_tsb.lef] {
  if {[catch {read_lef $lef} message]} {
    puts "FAIL $lef: $message"
    set failed 1
  }
}
foreach corner {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C} {
  if {[catch {read_liberty $dir/oviedo_tsb_$corner.lib} message]} {
    puts "FAIL $dir/oviedo_tsb_$corner.lib: $message"
    set failed 1
  }
}
set cells [llength [get_lib_cells -quiet */oviedo_tsb]]
if {$cells != 3} {
  puts "FAIL $cells timing models of oviedo_tsb read, not 3"
  set failed 1
}
exit $failed
