# ECO on the routed database: early clock leaves, SRAM output loads, setup, hold and antennas

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/eco_timing.tcl
set_thread_count $::env(NUM_CORES)

# The parasitics come from the extraction session before this one, since an extracted database
# can't be routed again.
eco_read_design $::env(ECO_SOURCE)
eco_read_timing before

# The nets whose pins change or move lose their wires further down, so each net's pins, and each
# cell's master and place, are kept from here.
set block [ord::get_db_block]
proc eco_net_pins {net} {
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
  dict set net_pins [$net getName] [eco_net_pins $net]
}
set cell_state {}
foreach inst [$block getInsts] {
  dict set cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers
log_cmd global_route -start_incremental

# Clock skew
# The tree builder can leave a leaf cluster of the core clock early, beside the root. Every leaf net
# whose loads all arrive more than the skew limit before the latest register, less a margin, gets a
# buffer in front of its loads, ahead of the timing repairs that then see it.
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  if {[llength $clocks] == 1 && [get_property $clocks name] eq "clk_core"} {
    dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set early_nets {}
dict for {name arrival} $arrivals {
  if {$arrival < $latest - $::env(ECO_SKEW_LIMIT)} {
    dict set early_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  }
}
set padded 0
foreach net [dict keys $early_nets] {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set late 0
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    if {$arrival >= $latest - $::env(ECO_SKEW_LIMIT)} { set late 1 }
  }
  if {$late} continue
  puts "ECO clock pad on $net: [llength $loads] loads"
  insert_buffer -net [get_nets $net] -buffer_cell $::env(ECO_CLOCK_PAD_CELL) \
    -buffer_name eco_clock_pad_$padded -net_name eco_clock_pad_net_$padded
  incr padded
}
puts [format "ECO clock pads: %d, latest clk_core register %.3f ns" $padded $latest]

# SRAM output loads
# The data outputs carry a max_capacitance on their Liberty bus. A net over the limit with the
# margin gets a buffer beside the SRAM pin, which then drives the whole net.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    set load [eco_pin_load $pin]
    if {$load <= $::env(ECO_SRAM_LOAD_FF)} continue
    lassign [$iterm getAvgXY] found x y
    set gap [ord::microns_to_dbu 4]
    set y [expr {$y - [$outline yMin] < [$outline yMax] - $y ? [$outline yMin] - $gap : [$outline yMax] + $gap}]
    puts "ECO buffer on [get_full_name $pin]: [format %.1f $load] fF"
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $::env(ECO_SRAM_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_buffer_$buffered -net_name eco_sram_net_$buffered
    incr buffered
  }
}
puts "ECO SRAM output buffers: $buffered"

# No repair_design here. On run r7 it answered 29 nets over the fanout limit with 43 buf_1 cells that
# each drove 0.2 to 0.35 pF of routed wire, and setup fell from -0.399 to -0.954 ns.

# Setup is sized first, since sizing changes the routing least. Buffers and pin swaps then take what
# sizing leaves, with a margin for the routes that change.
log_cmd repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal \
  -max_iterations $::env(ECO_SETUP_ITERATIONS) -verbose

# Hold at every corner is repaired last, with a margin for the routes that change.
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose

# The resizer leaves some endpoints (RSZ-0064). Each gets a delay cell of its own in front of it,
# where its setup slack allows one.
set mended 0
set ends [sta::find_timing_paths -path_delay min -slack_max [expr {$::env(ECO_HOLD_MARGIN) * 1e-9}] \
  -group_path_count 1000 -endpoint_path_count 1]
foreach end $ends {
  set pin [$end pin]
  if {[$pin is_top_level_port] || [get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_ROOM)} continue
  set net [get_nets -of_objects $pin]
  puts "ECO delay cell at [get_full_name $pin]: hold [format %.3f [expr {[$end slack] * 1e9}]] ns"
  insert_buffer -net $net -load_pins $pin -buffer_cell $::env(ECO_HOLD_CELL) \
    -buffer_name eco_hold_cell_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "ECO delay cells at single endpoints: $mended"

# Legalization
# Only new and resized cells may move, so every other cell is locked for the placer and freed after.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cell_state $name] || [lindex [dict get $cell_state $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cell_state $name] && [lrange [dict get $cell_state $name] 1 2] ne [list [$inst getLocation] [$inst getOrient]]} {
    dict set changed $name 1
  }
}
puts "ECO cells new, resized or moved: [dict size $changed]"

# Rerouting
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [eco_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO nets rerouted: $rerouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route {*}$route_args

# Antennas
# Rerouted nets can break the rule again, so up to three rounds run, as after the flow's routing, each
# only while the router's check finds a violation. The repair's own count is not a guide: on run r6 it
# asked for a round after finding no violation.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -ratio_margin 10
  log_cmd detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "The ECO leaves unrouted nets"
}

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
