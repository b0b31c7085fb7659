# Clock tree of the routed design at one corner and mode: insertion, skew, fanout and clock-path slew

set faults 0
proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_ODB CLOCK_CORNER CLOCK_MODE} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set clocks {clk_core hclk}
set insertion_limit 3.0
set skew_limit 0.6
set fanout_limit 8

# Liberty of the corner, cells and SRAMs
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
  typ  { set cell_view typ_1p20V_25C;   set sram_view typ_1p20V_25C }
  fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
  default { stop "unknown corner $corner" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty $library"
  }
  read_liberty $library
}

if {![file readable $::env(CHECK_ODB)]} {
  stop "no database $::env(CHECK_ODB)"
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set sdc constraints/$mode.sdc
if {[info exists ::env(CLOCK_SDC)]} {
  set sdc $::env(CLOCK_SDC)
}
if {![file readable $sdc]} {
  stop "no SDC $sdc for mode $mode"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitics from a SPEF, or the placement estimate while the design is not routed
if {[info exists ::env(CLOCK_SPEF)]} {
  if {![file readable $::env(CLOCK_SPEF)]} {
    stop "no SPEF $::env(CLOCK_SPEF)"
  }
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics from $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  puts "parasitics estimated from placement: the figures are estimates"
} else {
  stop "neither CLOCK_SPEF nor CLOCK_PARASITICS=placement is given"
}

# Arrivals are asked pin by pin below, which needs the timing graph built and timed first.
report_worst_slack -max
report_worst_slack -min

# Walk each tree from its port through buffers, inverters and clock gates down to the clock pins
# of registers and SRAMs. Every net on the way is a tree net.
proc is_clock_gate {master} {
  return [string match sg13g2_*lgcp_* [$master getName]]
}
set tree_nets {}
set tree_pins {}
set sinks {}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no clock port $clock"
  }
  set pending [list [$port getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    set loads 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name "[$inst getName]/$pin"
      dict set tree_pins $name $clock
      if {[$iterm isOutputSignal]} continue
      if {[$master getType] eq "CORE_ANTENNACELL"} continue
      incr loads
      if {[$master isBlock]} {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *CLK $pin]} {
          dict set sinks $name $clock
        } else {
          fail "$clock reaches $name, not a clock pin"
        }
      } elseif {[is_clock_gate $master]} {
        if {$pin ne "CLK"} {
          fail "$clock reaches $name, not a clock pin"
          continue
        }
        lappend pending [[$inst findITerm GCLK] getNet]
      } elseif {[$master isSequential]} {
        if {$pin ne "CLK"} {
          fail "$clock reaches $name, not a clock pin"
          continue
        }
        dict set sinks $name $clock
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    incr loads [llength [$net getBTerms]]
    if {[$net getBTerms] ne "" && [$net getName] eq [[$port getNet] getName]} {
      incr loads -1
    }
    dict set tree_nets [$net getName] $loads
  }
}

# Every register and SRAM must hang on one of the trees. The SRAMs' BIST clocks are tied off.
proc is_tied {net} {
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return [expr {![llength [$net getBTerms]]}]
}
set registers 0
set macros 0
set tied 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    foreach iterm [$inst getITerms] {
      set name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![string match *CLK [[$iterm getMTerm] getName]]} continue
      if {[dict exists $sinks $name]} continue
      if {[is_tied [$iterm getNet]]} {
        incr tied
      } else {
        fail "$name is on no clock tree"
      }
    }
  } elseif {[$master isSequential] && ![is_clock_gate $master]} {
    incr registers
    if {![dict exists $sinks "[$inst getName]/CLK"]} {
      fail "[$inst getName]/CLK is on no clock tree"
    }
  }
}
puts "$registers registers and $macros macros; [dict size $sinks] clock pins on [dict size $tree_nets] tree nets, $tied macro clock pins tied off"
if {!$registers} {
  stop "the design has no registers"
}

# fanout
set worst_fanout 0
set over 0
dict for {net loads} $tree_nets {
  set worst_fanout [expr {max($worst_fanout, $loads)}]
  if {$loads > $fanout_limit} {
    if {$over < 10} {
      fail "tree net $net drives $loads loads, over $fanout_limit"
    }
    incr over
  }
}
if {$over >= 10} {
  fail "$over tree nets over a fanout of $fanout_limit in all"
}
puts "worst tree fanout $worst_fanout, limit $fanout_limit"

# Insertion and skew in the main mode. Skew is the spread of the late arrivals, so both ends carry
# the same derate and it is the tree's own.
if {$mode eq "func"} {
  foreach clock $clocks {
    set latest -1e9
    set earliest 1e9
    set early_min 1e9
    set count 0
    dict for {name owner} $sinks {
      if {$owner ne $clock} continue
      set pin [get_pins $name]
      set late [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {![string is double -strict $late] || ![string is double -strict $early]} {
        fail "no clock arrival at $name"
        continue
      }
      if {$late > $latest} {
        set latest $late
        set latest_pin $name
      }
      if {$late < $earliest} {
        set earliest $late
        set earliest_pin $name
      }
      set early_min [expr {min($early_min, $early)}]
      incr count
    }
    if {!$count} {
      fail "no clock pins on $clock"
      continue
    }
    set skew [expr {$latest - $earliest}]
    puts [format "%s %s: %d clock pins, insertion %.3f ns at %s, earliest %.3f ns at %s, skew %.3f ns (earliest early arrival %.3f ns)" \
      $corner $clock $count $latest $latest_pin $earliest $earliest_pin $skew $early_min]
    puts [format "FIGURE clock_insertion_%s_%s_ns %.3f" $clock $corner $latest]
    puts [format "FIGURE clock_skew_%s_%s_ns %.3f" $clock $corner $skew]
    if {$latest > $insertion_limit} {
      fail [format "%s insertion %.3f ns at %s is over %.1f ns" $clock $latest $corner $insertion_limit]
    }
    if {$skew > $skew_limit} {
      fail [format "%s skew %.3f ns at %s is over %.1f ns" $clock $skew $corner $skew_limit]
    }
  }
}

# Clock-path slew limits written in this mode's SDC, and in the files that it sources
proc sdc_lines {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file readable $sourced]} {
      lappend lines {*}[sdc_lines $sourced]
    } else {
      lappend lines $line
    }
  }
  close $channel
  return $lines
}
set slew_limits {}
foreach line [sdc_lines $sdc] {
  if {![regexp {^\s*set_max_transition\s} $line] || ![regexp -- {-clock_path} $line]} continue
  if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
    stop "unparsed clock slew limit: $line"
  }
  set targets *
  if {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
    set targets $names
  }
  foreach target $targets {
    dict set slew_limits $target $value
  }
}
if {![dict size $slew_limits]} {
  puts "$sdc sets no clock-path slew limit"
} else {
  set worst_slew 0.0
  set over 0
  foreach clock $clocks {
    if {[dict exists $slew_limits $clock]} {
      set limit [dict get $slew_limits $clock]
    } elseif {[dict exists $slew_limits *]} {
      set limit [dict get $slew_limits *]
    } else {
      continue
    }
    dict for {name owner} $tree_pins {
      if {$owner ne $clock} continue
      set slew [get_property [get_pins $name] slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at $name"
        continue
      }
      set worst_slew [expr {max($worst_slew, $slew)}]
      if {$slew > $limit} {
        if {$over < 10} {
          fail [format "slew %.3f ns at %s is over the clock-path limit %s ns" $slew $name $limit]
        }
        incr over
      }
    }
  }
  if {$over >= 10} {
    fail "$over clock tree pins over the clock-path slew limit in all"
  }
  puts [format "FIGURE clock_slew_%s_%s_ns %.3f" $mode $corner $worst_slew]
}

if {$faults} {
  puts "check_clock_tree: $faults faults at $corner in $mode"
  exit 1
}
puts "check_clock_tree: clean at $corner in $mode"
