# Slew, capacitance and timing repair on global-route parasitics

# The flow's own repair here has no bound, and on this design it ran for most of an hour at the tree
# stage without moving the worst slack, so setup repair gets -max_iterations 300 (in run r3 it then
# ended after 25 minutes). Hold is repaired last so that the delay cells see the final setup picture.
estimate_parasitics -global_routing
repair_design_helper

# SRAM pins
# Wires to SRAM pins detour around the macro, and in run r5 they came out two to three times the
# estimate (31.7 -> 92 fF on an A_DIN net driven by a buf_1, 55.2 -> 86.6 fF on an A_DOUT net). So
# every SRAM output net over 30 fF gets a buffer beside its pin, and every input net over 25 fF that
# a cell of drive 1 or 2 drives gets a buf_4 in its place or behind it.
set block [ord::get_db_block]
set scene [sta::find_scene slow]
set sram_buffers 0
set sram_drivers 0
set sram_cells {}
set sram_inputs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
    set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
    if {[$iterm getIoType] eq "OUTPUT"} {
      if {$load <= 30} continue
      lassign [$iterm getAvgXY] found x y
      set gap [ord::microns_to_dbu 4]
      set y [expr {$y - [$outline yMin] < [$outline yMax] - $y ? [$outline yMin] - $gap : [$outline yMax] + $gap}]
      puts "SRAM output buffer on [get_full_name $pin]: [format %.1f $load] fF"
      insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name sram_out_buffer_$sram_buffers -net_name sram_out_net_$sram_buffers
      incr sram_buffers
    } elseif {[$iterm getIoType] eq "INPUT"} {
      lappend sram_inputs $pin
      if {$load <= 25} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set master [[$driver getInst] getMaster]
      set name [$master getName]
      if {[string match *tie* $name] || !([string match *_1 $name] || [string match *_2 $name])} continue
      if {[string match sg13g2_buf_* $name]} {
        puts "SRAM input driver [[$driver getInst] getName] $name -> sg13g2_buf_4: [format %.1f $load] fF"
        replace_cell [get_cells [string map {\\ {}} [[$driver getInst] getName]]] sg13g2_buf_4
        lappend sram_cells [string map {\\ {}} [[$driver getInst] getName]]
      } else {
        lassign [[$driver getInst] getLocation] x y
        puts "SRAM input buffer after [[$driver getInst] getName] $name: [format %.1f $load] fF"
        insert_buffer -net [get_nets -of_objects $pin] -buffer_cell sg13g2_buf_4 \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name sram_in_buffer_$sram_drivers -net_name sram_in_net_$sram_drivers
      }
      incr sram_drivers
    }
  }
}
puts "SRAM output buffers $sram_buffers, input drivers strengthened $sram_drivers"
foreach inst [$block getInsts] {
  if {[string match *sram_*_buffer_* [$inst getName]]} {
    lappend sram_cells [string map {\\ {}} [$inst getName]]
  }
}
puts "SRAM pin cells kept through the setup repair: [llength $sram_cells]"
set_dont_touch [get_cells $sram_cells]

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -max_iterations 300

# The hold repair stops with RSZ-3009 when every load of a net it buffers is untouchable.
unset_dont_touch [get_cells $sram_cells]
# Hold at the bank SRAM inputs of run r5 came out 0.14 ns worse routed than here, so this repair
# keeps 0.1 ns where the tree stage keeps 0.05 ns.
set ::env(HOLD_SLACK_MARGIN) 0.1
repair_timing_helper -hold
report_checks -path_delay min -to [get_pins $sram_inputs] -format end -digits 3
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose

repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

estimate_parasitics -global_routing
source $::env(PROJECT_DIR)/flow/route_report.tcl
