# Parasitics and timing of the post-route repair, read as sign-off reads them

# the three corners of sign-off, the database and the platform's wire models
proc postroute_read_design {database} {
  define_corners slow typ fast
  foreach corner {slow typ fast} {
    foreach file $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $file
    }
  }
  log_cmd read_db $database
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    incr wired [expr {[$net getWire] ne "NULL"}]
  }
  if {!$wired} {
    error "$database has no routed net"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  source $::env(FASTROUTE_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  set_cmd_units -time ns -capacitance fF
  define_process_corner -ext_model_index 0 X
}

# The SDC takes its port budgets from the clock arrivals, so it is read with the parasitics in, and
# they are read again after it, as sign-off does.
proc postroute_read_timing {name} {
  postroute_read_parasitics $name
  set ::clock_tree_built 1
  set here [pwd]
  cd $::env(PROJECT_DIR)
  source $::env(POSTROUTE_SDC)
  cd $here
  set_propagated_clock [all_clocks]
  postroute_read_parasitics $name
}

# Sign-off extracts once with the platform's rules and 10 times the technology LEF's via resistance,
# and scales the capacitance by 1.12 for the slow corner and 0.88 for the fast one. We do the
# same, and put the LEF's via values back so that the database leaves unchanged.
proc postroute_extract {name} {
  set tech [ord::get_db_tech]
  set kept {}
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    dict set kept $layer [[$tech findLayer $layer] getResistance]
    [$tech findLayer $layer] setResistance $ohms
  }
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  dict for {layer ohms} $kept {
    [$tech findLayer $layer] setResistance $ohms
  }

  set spef $::env(RESULTS_DIR)/postroute_$name.spef
  log_cmd write_spef $spef
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    exec sed "1,40s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
  }
  file delete $spef
}

proc postroute_read_parasitics {name} {
  foreach corner {slow typ fast} {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/postroute_$name.spef.$corner
  }
}

proc postroute_report {name} {
  puts "Post-route timing $name"
  report_tns -digits 3
  postroute_clock_slew
  foreach corner {slow typ fast} {
    puts "Post-route corner $corner"
    report_checks -path_delay max -scenes $corner -format slack_only -digits 3
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
    report_check_types -scenes $corner -max_slew -max_capacitance -violators -format end -digits 3
    set report $::env(REPORTS_DIR)/postroute_${name}_hold_$corner.rpt
    report_check_types -scenes $corner -min_delay -violators -format end -digits 3 > $report
    puts "Post-route $name $corner hold endpoints below 0 ns: [postroute_violators $report]"
  }
}

# worst slew over every register clock pin and corner, which sign-off bounds at the typical corner
proc postroute_clock_slew {} {
  set worst 0.0
  set where ""
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  puts [format "Post-route worst clock pin slew %.3f ns at %s" $worst $where]
}

proc postroute_violators {report} {
  set channel [open $report]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}

# pin and wire capacitance on a pin's net at the slow corner, in fF
proc postroute_pin_load {pin} {
  set net [get_nets -of_objects $pin]
  return [expr {[$net capacitance [sta::find_scene slow] max] * 1e15}]
}
