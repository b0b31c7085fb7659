# Legalizing, rerouting and filling after an ECO step, shared by its two passes

source $::env(PROJECT_DIR)/flow/sram_diodes.tcl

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

# each net's pins and each cell's master and place, to find what changed
proc eco_record_state {} {
  set block [ord::get_db_block]
  set ::eco_net_state {}
  foreach net [$block getNets] {
    dict set ::eco_net_state [$net getName] [eco_net_pins $net]
  }
  set ::eco_cell_state {}
  foreach inst [$block getInsts] {
    dict set ::eco_cell_state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}

# Only the given cells move, to free sites near where they were put. Every net whose pins changed
# or moved is routed again, and the antennas are repaired.
proc eco_finish {movable} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $movable} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::eco_cell_state $name] || [dict get $::eco_cell_state $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  puts "ECO cells new, resized or moved in this pass: [dict size $changed]"
  set changes [open $::env(REPORTS_DIR)/eco_changed_$::env(ECO_PASS).txt w]
  puts $changes [join [lsort [dict keys $changed]] \n]
  close $changes

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set name [$net getName]
    set touched [expr {![dict exists $::eco_net_state $name] || [dict get $::eco_net_state $name] ne [eco_net_pins $net]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} { set touched 1 }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $touched
  }
  puts "ECO nets rerouted in this pass: $rerouted"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_$::env(ECO_PASS).rpt

  set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc_$::env(ECO_PASS).rpt -verbose 1]
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  log_cmd detailed_route {*}$route_args

  for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
    repair_antennas -ratio_margin 10
    log_cmd detailed_route {*}$route_args
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_$::env(ECO_PASS).log

  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  if {![design_is_routed]} {
    error "The ECO leaves unrouted nets"
  }
  sram_diode_check "ECO pass $::env(ECO_PASS)"
  log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
}
