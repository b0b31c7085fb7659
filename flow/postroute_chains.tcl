# Post-route repair, second pass on the routed database: delay chains on setup-critical paths
#
# The global route's setup repair can leave a run of single-fanout buffers packed in one spot, which
# only adds delay. On run r11 eighteen buf_1 cells in a row, within 10 um of each other, lay on bank
# 4's path from update_addr into its stub FIFO: 1.85 ns at the slow corner, while the worst hold
# path through them kept 1.32 ns at the fast corner. The first pass left that path 0.000122 ns short
# of the period (sign-off's slack check), and it has no step that removes buffers. This pass takes out
# such buffers where the path through them is within the slack bound, as long as the hold slack
# through them keeps the room bound after their delay at the fast corner is gone. A run of buffers
# spread over a distance is a repeater chain for a long wire and is left alone.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/postroute_timing.tcl
set_thread_count $::env(NUM_CORES)

postroute_read_design $::env(POSTROUTE_SOURCE)
postroute_read_timing $::env(POSTROUTE_NAME)

set block [ord::get_db_block]

# a data buffer of the library: a chain member
proc postroute_chain_buffer {cell} {
  if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
    return 0
  }
  set input [get_pins -of_objects $cell -filter "direction == input"]
  return [expr {[llength $input] == 1 && [get_property $input clocks] eq ""}]
}

# the single load pin of a buffer's output net, or nothing
proc postroute_chain_next {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {[llength $loads] != 1 || [llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} {
    return ""
  }
  set next [get_cells -of_objects $loads]
  if {![postroute_chain_buffer $next]} {
    return ""
  }
  return $next
}

# Chains start at a buffer that no single-fanout buffer feeds.
set followers {}
set buffers {}
foreach cell [get_cells *] {
  if {![postroute_chain_buffer $cell]} continue
  lappend buffers $cell
  set next [postroute_chain_next $cell]
  if {$next ne ""} {
    dict set followers [get_full_name $next] 1
  }
}
set chains {}
foreach cell $buffers {
  if {[dict exists $followers [get_full_name $cell]]} continue
  set chain [list $cell]
  set next [postroute_chain_next $cell]
  while {$next ne ""} {
    lappend chain $next
    set next [postroute_chain_next $next]
  }
  if {[llength $chain] >= $::env(POSTROUTE_CHAIN_LENGTH)} {
    lappend chains $chain
  }
}
puts "Post-route buffer chains of $::env(POSTROUTE_CHAIN_LENGTH) or more: [llength $chains]"

# Each edit takes out the first buffers of a chain: the loads of the last buffer taken move to the
# chain's input net, and the buffers and the nets between them go.
set edits {}
set removed 0
foreach chain $chains {
  set first [lindex $chain 0]
  set last [lindex $chain end]
  set setup [get_property [get_pins -of_objects $last -filter "direction == output"] slack_max]
  if {![string is double -strict $setup] || $setup >= $::env(POSTROUTE_CHAIN_SLACK)} continue
  set hold [get_property [get_pins -of_objects $first -filter "direction == input"] slack_min]
  if {![string is double -strict $hold]} continue
  set xs {}
  set ys {}
  foreach cell $chain {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    lappend xs [ord::dbu_to_microns $x]
    lappend ys [ord::dbu_to_microns $y]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set summary [format "%s to %s, %d buffers over %.1f um, setup %.4f ns, hold %.3f ns" [get_full_name $first] \
    [get_full_name $last] [llength $chain] $span $setup $hold]
  if {$span > $::env(POSTROUTE_CHAIN_SPAN_UM)} {
    puts "Post-route chain left as a repeater chain: $summary"
    continue
  }
  # each buffer's delay at the fast corner, as its earliest output arrival less its input's
  set taken {}
  set saved 0.0
  foreach cell $chain {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength [get_ports -quiet -of_objects [get_nets -of_objects $output]]]} break
    set delay 0.0
    foreach edge {rise fall} {
      set arrival_in [get_property $input arrival_min_$edge]
      set arrival_out [get_property $output arrival_min_$edge]
      if {![string is double -strict $arrival_in] || ![string is double -strict $arrival_out]} {
        error "no early arrival at [get_full_name $cell]"
      }
      set delay [expr {max($delay, $arrival_out - $arrival_in)}]
    }
    if {$hold - $saved - $delay < $::env(POSTROUTE_CHAIN_HOLD_ROOM)} break
    set saved [expr {$saved + $delay}]
    lappend taken $cell
  }
  puts [format "Post-route chain %s: %d removed, %.3f ns less at the fast corner" $summary [llength $taken] $saved]
  if {![llength $taken]} continue
  set in_net [get_nets -of_objects [get_pins -of_objects $first -filter "direction == input"]]
  set out_net [get_nets -of_objects [get_pins -of_objects [lindex $taken end] -filter "direction == output"]]
  set loads {}
  foreach pin [get_pins -of_objects $out_net -filter "direction == input"] {
    lappend loads [get_full_name $pin]
  }
  set cells {}
  set nets {}
  foreach cell $taken {
    lappend cells [get_full_name $cell]
    lappend nets [get_full_name [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]]
  }
  lappend edits [list [get_full_name $in_net] [get_full_name $out_net] $loads $cells $nets]
  incr removed [llength $taken]
}
puts "Post-route chain buffers to remove: $removed"

# The nets whose pins change lose their wires, as in the first pass.
proc postroute_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins {}
foreach net [$block getNets] {
  dict set net_pins [$net getName] [postroute_net_pins $net]
}

remove_fillers
log_cmd global_route -start_incremental
# The edits go through the netlist commands, which the incremental global route follows, as it
# follows the first pass's insert_buffer.
foreach edit $edits {
  lassign $edit in_net out_net loads cells nets
  foreach load $loads {
    disconnect_pin [get_nets $out_net] [get_pins $load]
    connect_pin [get_nets $in_net] [get_pins $load]
  }
  foreach cell $cells {
    delete_instance [get_cells $cell]
  }
  foreach net $nets {
    delete_net [get_nets $net]
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [postroute_net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "Post-route chain nets rerouted: $rerouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/postroute_chains_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/postroute_chains_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

# Antennas, as in the first pass: up to three rounds while the router's check finds a violation.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/postroute_chains_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "The post-route repair's second pass leaves unrouted nets"
}

source $::env(PROJECT_DIR)/flow/sram_diodes.tcl
sram_diode_check "post-route second pass"
log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
