# Second ECO pass: setup and hold of the changed region, on the extraction of the first pass's routing

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/postroute_timing.tcl
source $::env(PROJECT_DIR)/flow/eco_route.tcl
set_thread_count $::env(NUM_CORES)

postroute_read_design $::env(ECO_SOURCE)
postroute_read_timing pass1
postroute_report pass1

set block [ord::get_db_block]
set region {}
set changes [open $::env(REPORTS_DIR)/eco_changed_1.txt]
foreach name [split [read -nonewline $changes] \n] {
  dict set region $name 1
}
close $changes

# Base cells that the repair may size: the combinational cells on the worst path to each endpoint
# whose path runs through an ECO cell and misses setup, or comes within the margin of it, after the
# first pass. Flops, clock gates, delay cells, antenna diodes and the clock tree stay.
set margin $::env(ECO_REPAIR_SETUP_MARGIN)
set opened {}
foreach end [sta::find_timing_paths -path_delay max -slack_max [expr {$margin * 1e-9}] -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  set through 0
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    if {[catch {sta::sta_to_db_inst $inst} db_inst] || $db_inst eq "NULL" || $db_inst eq ""} continue
    set name [$db_inst getName]
    if {[dict exists $region $name]} {
      set through 1
      continue
    }
    set master [[$db_inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] || \
        [string match sg13g2_dl* $master] || [string match sg13g2_antenna* $master] || \
        [string match clkbuf* $name] || [string match *clknet* $name]} continue
    dict set cells $name $master
  }
  if {$through} {
    set opened [dict merge $opened $cells]
  }
}
set eco_cells [dict keys $region]
dict for {name master} $opened {
  dict set region $name 1
}
puts "ECO repair may size [dict size $opened] base cells on the paths within $margin ns of missing setup:\
  [lsort [dict keys $opened]]"
eco_record_state
remove_fillers
log_cmd global_route -start_incremental

# The repairs may size and buffer the ECO's own cells and nets and size the base cells opened above,
# and nothing else.
set held_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $region [$inst getName]] && ![string match sg13g2_antennanp* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set open 0
  foreach iterm [$net getITerms] {
    if {[dict exists $region [[$iterm getInst] getName]]} {
      set open 1
      break
    }
  }
  if {!$open} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "ECO repair holds $held_cells cells and $held_nets nets"

# A base cell whose new size does not fit between its neighbours has to move. The repair inserts no
# buffers, since the resizer builds their trees from the global routes, which the first pass's routing
# does not leave complete. Nor does it swap a gate's inputs, since the extraction that it reads then
# gives the wrong wires to the swapped pins. A hold miss stops the pass.
proc eco_overlaps {wide} {
  set block [ord::get_db_block]
  set by_row {}
  foreach inst $wide {
    set box [$inst getBBox]
    dict lappend by_row [$box yMin] $inst
  }
  set clash {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![dict exists $by_row [$box yMin]]} continue
    foreach cell [dict get $by_row [$box yMin]] {
      if {$cell eq $inst} continue
      set cell_box [$cell getBBox]
      if {[$box xMin] < [$cell_box xMax] && [$box xMax] > [$cell_box xMin]} {
        dict set clash [$cell getName] $cell
      }
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst $wide {
      set box [$inst getBBox]
      if {[$box yMin] != [$row_box yMin] || [$box xMin] < [$row_box xMin] || [$box xMin] >= [$row_box xMax]} continue
      if {[$box xMax] > [$row_box xMax]} {
        dict set clash [$inst getName] $inst
      }
    }
  }
  return [dict values $clash]
}

set db [ord::get_db]
set instances [llength [$block getInsts]]

# Base cells that the repair widened beyond their room may move, as far as the limit of 200 cells
# added or moved allows after the first pass's cells and a reserve for the router's antenna diodes.
# The cells on the worst paths come first. The rest take back their old size and are held, and the
# repair runs again.
set budget [expr {$::env(ECO_CHANGE_LIMIT) - [llength $eco_cells] - $::env(ECO_REPAIR_RESERVE)}]
set moving {}
set kept_size 0
for {set round 1} {$round <= $::env(ECO_REPAIR_ROUNDS)} {incr round} {
  log_cmd repair_timing -setup -setup_margin $margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -max_iterations $::env(POSTROUTE_SETUP_ITERATIONS) -verbose
  set wide {}
  dict for {name master} $opened {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master && [[$inst getMaster] getWidth] > [[$db findMaster $master] getWidth]} {
      lappend wide $inst
    }
  }
  set clash {}
  foreach inst [eco_overlaps $wide] {
    dict set clash [$inst getName] $inst
  }
  set refused {}
  dict for {name master} $opened {
    if {![dict exists $clash $name] || [dict exists $moving $name]} continue
    if {[dict size $moving] < $budget} {
      dict set moving $name 1
    } else {
      lappend refused [dict get $clash $name]
    }
  }
  puts "ECO repair round $round: [llength $wide] base cells wider, [dict size $clash] of them without room,\
    [dict size $moving] to move, [llength $refused] back to their old size"
  if {![llength $refused]} break
  foreach inst $refused {
    set name [$inst getName]
    $inst swapMaster [$db findMaster [dict get $opened $name]]
    $inst setDoNotTouch 1
    incr kept_size
  }
}
set wide {}
dict for {name master} $opened {
  set inst [$block findInst $name]
  if {![dict exists $moving $name] && [[$inst getMaster] getWidth] > [[$db findMaster $master] getWidth]} {
    lappend wide $inst
  }
}
if {[llength [eco_overlaps $wide]]} {
  utl::error FLW 981 "ECO: [llength [eco_overlaps $wide]] sized base cells are without room and may not move"
}
set resized 0
dict for {name master} $opened {
  if {[[[$block findInst $name] getMaster] getName] ne $master} { incr resized }
}
if {[llength [$block getInsts]] != $instances} {
  utl::error FLW 983 "ECO: the repair added [expr {[llength [$block getInsts]] - $instances}] cells"
}
puts "ECO repair sized $resized base cells, of which [dict size $moving] move for room, and kept $kept_size\
  at their old size"
set short 0
foreach end [sta::find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  puts "ECO hold miss at [get_full_name [$end pin]]: [format %.3f [expr {[$end slack] * 1e9}]] ns"
  incr short
}
if {$short} {
  utl::error FLW 980 "ECO: $short hold misses after the repair"
}
report_worst_slack -max -digits 3
report_tns -digits 3

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Only the ECO's own cells and the sized base cells without room may move.
set movable [concat $eco_cells [dict keys $moving]]
foreach inst [$block getInsts] {
  if {![dict exists $::eco_cell_state [$inst getName]]} {
    lappend movable [$inst getName]
  }
}
eco_finish $movable
