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

# Base cells that the repair may size up: on the worst path to each endpoint that misses setup after
# the first pass, the combinational cells after the first of the ECO's cells, the worst endpoints
# first, as many as keep the cells of both passes within ECO_CHANGE_LIMIT, the limit of instances
# added or moved. The router's antenna diodes come after and are not set aside. Flops, clock gates,
# delay cells and the clock tree stay.
set budget [expr {$::env(ECO_CHANGE_LIMIT) - [dict size $region]}]
set opened {}
foreach end [sta::find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack] {
  set after 0
  foreach pin [[$end path] pins] {
    set inst [$pin instance]
    if {$inst eq "NULL" || $inst eq ""} continue
    if {[catch {sta::sta_to_db_inst $inst} db_inst] || $db_inst eq "NULL" || $db_inst eq ""} continue
    set name [$db_inst getName]
    if {[dict exists $region $name]} {
      set after 1
      continue
    }
    if {!$after || [dict exists $opened $name] || [dict size $opened] >= $budget} continue
    set master [[$db_inst getMaster] getName]
    if {[string match sg13g2_*df* $master] || [string match sg13g2_*lgcp* $master] || \
        [string match sg13g2_dl* $master] || [string match clkbuf* $name] || [string match *clknet* $name]} continue
    dict set opened $name $master
  }
}
dict for {name master} $opened {
  dict set region $name 1
}
puts "ECO repair may size [dict size $opened] base cells on the missing paths, of $budget left under\
  $::env(ECO_CHANGE_LIMIT): [lsort [dict keys $opened]]"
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

# The ECO's cells are sized up on failing paths. Buffers would have to move the pins of held cells,
# so none are inserted, and a hold miss stops the pass.
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_gate_cloning \
  -skip_buffer_removal -skip_pin_swap -max_iterations $::env(POSTROUTE_SETUP_ITERATIONS) -verbose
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

set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::eco_cell_state $name] || [dict exists $region $name]} {
    lappend movable $name
  }
}
eco_finish $movable
