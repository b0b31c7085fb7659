# Post-route repair on the routed database: early clock leaves, SRAM output loads, weak drivers, setup, hold and antennas

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/postroute_timing.tcl
set_thread_count $::env(NUM_CORES)

# The parasitics come from the extraction session before this one, since an extracted database
# can't be routed again.
postroute_read_design $::env(POSTROUTE_SOURCE)
postroute_read_timing before

# The nets whose pins change or move lose their wires further down, so each net's pins, and each
# cell's master and place, are kept from here.
set block [ord::get_db_block]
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
  if {$arrival < $latest - $::env(POSTROUTE_SKEW_LIMIT)} {
    dict set early_nets [get_full_name [get_nets -of_objects [get_pins $name]]] 1
  }
}
set padded 0
foreach net [dict keys $early_nets] {
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set late 0
  foreach load $loads {
    set arrival [get_property $load arrival_max_rise]
    if {$arrival >= $latest - $::env(POSTROUTE_SKEW_LIMIT)} { set late 1 }
  }
  if {$late} continue
  puts "Post-route clock pad on $net: [llength $loads] loads"
  insert_buffer -net [get_nets $net] -buffer_cell $::env(POSTROUTE_CLOCK_PAD_CELL) \
    -buffer_name eco_clock_pad_$padded -net_name eco_clock_pad_net_$padded
  incr padded
}
puts [format "Post-route clock pads: %d, latest clk_core register %.3f ns" $padded $latest]

# Clock-pin slew
# Sign-off holds every register clock pin to 150 ps at the typical corner. The tree builder can leave
# a net whose loads lie far apart: on run r7 a buf_16 of plane 1's builder write branch drove six
# registers through 236 fF, and they saw 169 ps at the typical corner (209 ps at the slow one). A
# buffer at the middle of those loads did not help (218 ps), since the wire to them stayed as long.
# So the loads of such a net are taken in groups that lie close together, and each group with a pin
# above the bound gets a buffer of its own among its loads. The long wire then ends at the buffers'
# inputs, which sign-off does not bound. The slew read here is the worst over the corners, which is
# the slow one.
set slow_leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    error "no slew at [get_full_name $pin]"
  }
  if {$slew > $::env(POSTROUTE_CLOCK_SLEW)} {
    dict set slow_leaves [get_full_name [get_nets -of_objects $pin]] 1
  }
}
set strengthened 0
foreach net [dict keys $slow_leaves] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list [get_full_name $pin] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
      [get_property $pin slew_max]]
  }
  while {[llength $loads]} {
    lassign [lindex $loads 0] seed_name seed_x seed_y
    set group {}
    set rest {}
    foreach load $loads {
      lassign $load name x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $::env(POSTROUTE_CLOCK_SLEW_RADIUS)} {
        lappend group $load
      } else {
        lappend rest $load
      }
    }
    set loads $rest
    set worst 0.0
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach load $group {
      lassign $load name x y slew
      set worst [expr {max($worst, $slew)}]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend pins [get_pins $name]
    }
    if {$worst <= $::env(POSTROUTE_CLOCK_SLEW)} continue
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    puts [format "Post-route clock buffer on %s at (%.1f, %.1f) for %d loads: %.3f ns" $net $x $y [llength $group] $worst]
    insert_buffer -net [get_nets $net] -load_pins $pins -buffer_cell $::env(POSTROUTE_CLOCK_SLEW_CELL) \
      -location [list $x $y] -buffer_name eco_clock_slew_$strengthened -net_name eco_clock_slew_net_$strengthened
    incr strengthened
  }
}
puts "Post-route clock buffers for slew: $strengthened"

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
    set load [postroute_pin_load $pin]
    if {$load <= $::env(POSTROUTE_SRAM_LOAD_FF)} continue
    lassign [$iterm getAvgXY] found x y
    set gap [ord::microns_to_dbu 4]
    set y [expr {$y - [$outline yMin] < [$outline yMax] - $y ? [$outline yMin] - $gap : [$outline yMax] + $gap}]
    puts "Post-route buffer on [get_full_name $pin]: [format %.1f $load] fF"
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $::env(POSTROUTE_SRAM_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_sram_buffer_$buffered -net_name eco_sram_net_$buffered
    incr buffered
  }
}
puts "Post-route SRAM output buffers: $buffered"

# Weak drivers on long wires
# The placement's repairs can leave a small gate or buffer driving a long wire on a critical path. On run r9 a
# nor3_2 drove a stub FIFO clock gate of bank 4 through 213 fF (1.58 ns at the slow corner), and the resizer's
# rebuffering gave up on the routed net (RSZ-0075). So every driver whose slew and load pass the bounds, and
# whose worst path is within the slack bound, is upsized when it is a buffer, and otherwise gets a strong
# buffer beside it that takes over its loads. Every output pin is read, since on run e9 a search of the worst
# path to each failing endpoint left a scheduler endpoint at -0.070 ns through a second path (an xor2_1
# driving 67 fF). A cell of drive 1 or 2 on a heavy load is taken at a lower slew, since on run e11 a buf_2
# on 113 fF at 0.30 ns left a scheduler endpoint at -0.005 ns.
set ::env(WEAK_DRIVER_SCALE) 1.0
set ::env(WEAK_DRIVER_SLACK) $::env(POSTROUTE_WIRE_SLACK)
set ::env(WEAK_DRIVER_PREFIX) eco_wire
set ::env(WEAK_DRIVER_PARASITICS) extracted
source $::env(PROJECT_DIR)/flow/weak_drivers.tcl

# No repair_design here. On run r7 it answered 29 nets over the fanout limit with 43 buf_1 cells that
# each drove 0.2 to 0.35 pF of routed wire, and setup fell from -0.399 to -0.954 ns.

# Useful skew
# The tree builder balances the gated branches only coarsely, and a path can end on a leaf that the
# clock reaches well before the path's launch register: on run r7 the scheduler's pair_rest into a
# lane command's lower_y missed by 0.217 ns after the post-route repair with its capture clock 0.47 ns early. Such
# a leaf gets a pad buffer in front of its loads when every register on it has room for the delay:
# hold slack at each data input, and setup slack of the paths that it launches, above the bound.
# The scan inputs are left to the hold repair below, since a shift path is a direct wire from the
# chain's last register and has little hold slack anywhere.
# A leaf that drives a clock gate or an SRAM is left alone, since its delay would move a whole
# branch or a macro. The tree builder's dummy loads (clkload) on a leaf only balance it.
set skew_pads 0
set skew_leaves {}
# The paths are read into names first, since a path end is no longer valid once the netlist changes.
set candidates {}
foreach end [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count $::env(POSTROUTE_USEFUL_SKEW_PATHS) \
    -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  if {[catch {get_cells -of_objects $start} start_cell] || [llength $start_cell] != 1} continue
  if {[catch {get_cells -of_objects $finish} finish_cell] || [llength $finish_cell] != 1} continue
  if {![string match sg13g2_*df* [get_property $finish_cell ref_name]]} continue
  lappend candidates [list [get_full_name $start_cell]/CLK [get_full_name $finish_cell]/CLK \
    [expr {[$end slack] * 1e9}] [get_full_name $finish]]
}
puts "Post-route useful skew candidates: [llength $candidates] failing register endpoints"
foreach candidate $candidates {
  if {$skew_pads >= $::env(POSTROUTE_USEFUL_SKEW_LEAVES)} break
  lassign $candidate launch_name capture_name slack finish_name
  set launch_pin [get_pins -quiet $launch_name]
  set capture_pin [get_pins -quiet $capture_name]
  if {$launch_pin eq "" || $capture_pin eq ""} continue
  set early [expr {[get_property $launch_pin arrival_max_rise] - [get_property $capture_pin arrival_max_rise]}]
  if {$early < $::env(POSTROUTE_USEFUL_SKEW_EARLY)} continue
  set leaf [get_nets -of_objects $capture_pin]
  set leaf_name [get_full_name $leaf]
  if {[dict exists $skew_leaves $leaf_name]} continue
  dict set skew_leaves $leaf_name 1
  set refusal ""
  foreach load [get_pins -of_objects $leaf -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[string match clkload* [get_full_name $cell]]} continue
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} {
      set refusal "[get_full_name $load] is not a register"
      break
    }
    foreach data [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_full_name $data]
      if {$name eq [get_full_name $load] || [string match */SC? $name]} continue
      set hold [get_property $data slack_min]
      if {[string is double -strict $hold] && $hold < $::env(POSTROUTE_USEFUL_SKEW_ROOM)} {
        set refusal [format "hold %.3f ns at %s" $hold $name]
      }
    }
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      set setup [get_property $out slack_max]
      if {[string is double -strict $setup] && $setup < $::env(POSTROUTE_USEFUL_SKEW_ROOM)} {
        set refusal [format "setup %.3f ns from %s" $setup [get_full_name $out]]
      }
    }
    if {$refusal ne ""} break
  }
  if {$refusal ne ""} {
    puts [format "Post-route useful skew left out %s (capture %.3f ns before launch): %s" $leaf_name $early $refusal]
    continue
  }
  puts [format "Post-route useful skew pad on %s: capture %.3f ns before launch, slack %.3f ns at %s" $leaf_name $early \
    $slack $finish_name]
  insert_buffer -net $leaf -buffer_cell $::env(POSTROUTE_CLOCK_PAD_CELL) \
    -buffer_name eco_skew_pad_$skew_pads -net_name eco_skew_pad_net_$skew_pads
  incr skew_pads
}
puts "Post-route useful skew pads: $skew_pads"

# Setup is sized first, since sizing changes the routing least. Buffers and pin swaps then take what
# sizing leaves, with a margin for the routes that change.
log_cmd repair_timing -setup -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -max_iterations $::env(POSTROUTE_SETUP_ITERATIONS) -verbose
log_cmd repair_timing -setup -setup_margin $::env(POSTROUTE_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal \
  -max_iterations $::env(POSTROUTE_SETUP_ITERATIONS) -verbose

# Hold at every corner is repaired last, with a margin for the routes that change.
log_cmd repair_timing -hold -hold_margin $::env(POSTROUTE_HOLD_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose

# The resizer leaves some endpoints (RSZ-0064). Each gets a delay cell of its own in front of it,
# where its setup slack allows one.
set mended 0
set short_ends {}
foreach end [sta::find_timing_paths -path_delay min -slack_max $::env(POSTROUTE_HOLD_MARGIN) \
    -group_path_count 1000 -endpoint_path_count 1] {
  set pin [$end pin]
  if {[$pin is_top_level_port]} continue
  lappend short_ends [list [get_full_name $pin] [expr {[$end slack] * 1e9}]]
}
foreach short_end $short_ends {
  lassign $short_end name hold
  set pin [get_pins $name]
  if {[get_property $pin slack_max] < $::env(POSTROUTE_HOLD_SETUP_ROOM)} continue
  puts "Post-route delay cell at $name: hold [format %.3f $hold] ns"
  insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::env(POSTROUTE_HOLD_CELL) \
    -buffer_name eco_hold_cell_$mended -net_name eco_hold_net_$mended
  incr mended
}
puts "Post-route delay cells at single endpoints: $mended"

# SRAM input diodes (flow/sram_diodes.tcl), after the timing repairs, which then stay as they were
# without them
source $::env(PROJECT_DIR)/flow/sram_diodes.tcl
set sram_diodes [sram_diode_insert eco_sram_diode_]
puts "Post-route SRAM input diodes: [llength $sram_diodes]"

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
puts "Post-route cells new, resized or moved: [dict size $changed]"
sram_diode_check "post-route placement"

# Rerouting
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set touched [expr {![dict exists $net_pins [$net getName]] || [dict get $net_pins [$net getName]] ne [postroute_net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "Post-route nets rerouted: $rerouted"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/postroute_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/postroute_route_drc.rpt -verbose 1]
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
check_antennas -report_file $::env(REPORTS_DIR)/postroute_antennas.log

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
if {![design_is_routed]} {
  error "The post-route repair leaves unrouted nets"
}
sram_diode_check "post-route first pass"

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
