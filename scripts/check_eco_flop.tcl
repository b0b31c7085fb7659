# The ECO's new flop against its start database: an existing clock leaf and an existing scan chain

set faults 0
proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}
proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_ODB ECO_START ECO_FLOP ECO_CLOCK ECO_LEAF_FANOUT ECO_START_CHAINS ECO_CHAINS} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [list $::env(ECO_START) $::env(CHECK_ODB) $::env(ECO_START_CHAINS) $::env(ECO_CHAINS)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set clock $::env(ECO_CLOCK)
set fanout_limit $::env(ECO_LEAF_FANOUT)
if {![string is integer -strict $fanout_limit]} {
  stop "ECO_LEAF_FANOUT '$fanout_limit' is not a count"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]

# The new flop. Registers are told by their clock pin, since the databases are read without Liberty.
proc registers_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}
set candidates [registers_named $block "$::env(ECO_FLOP)*"]
if {[llength $candidates] != 1} {
  stop "[llength $candidates] registers named $::env(ECO_FLOP)* in the ECO, not one: [lmap inst $candidates {$inst getName}]"
}
set flop [lindex $candidates 0]
set flop_name [$flop getName]
puts "new flop $flop_name, [[$flop getMaster] getName]"
foreach inst [registers_named $start_block "$::env(ECO_FLOP)*"] {
  fail "[$inst getName] is already in the start"
}
foreach pin {CLK SCD SCE Q} {
  if {[$flop findITerm $pin] eq "NULL"} {
    stop "$flop_name has no $pin pin, so it is not a scan flop"
  }
  if {[[$flop findITerm $pin] getNet] eq "NULL"} {
    fail "$flop_name/$pin is not connected"
  }
}
if {$faults} {
  stop "check_eco_flop: $faults faults"
}

# Clock leaf. The flop is ungated in the RTL, so the cells from the clock port down to its leaf must be
# buffers and inverters only: a leaf behind a clock gate would stop its clock with another register's enable.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc sinks_of {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    lappend sinks [pin_name $iterm]
  }
  return $sinks
}
set buffer_pattern {^sg13g2_(buf|inv)_[0-9]+$}

set leaf [[$flop findITerm CLK] getNet]
set leaf_name [$leaf getName]
set driver [driver_of $leaf]
set start_leaf [$start_block findNet $leaf_name]
if {[llength [$leaf getBTerms]]} {
  fail "$flop_name/CLK is on the port net $leaf_name, not on a leaf of the tree"
} elseif {$driver eq "NULL"} {
  fail "clock net $leaf_name of $flop_name has no driver"
} elseif {$start_leaf eq "NULL"} {
  fail "clock net $leaf_name of $flop_name is not in the start, so it is not an existing leaf"
} else {
  set driver_master [[$driver getInst] getMaster]
  set start_driver [driver_of $start_leaf]
  if {$start_driver eq "NULL" || [pin_name $start_driver] ne [pin_name $driver]} {
    fail "clock net $leaf_name is driven by [pin_name $driver] in the ECO and by [expr {$start_driver eq "NULL" ? "nothing" : [pin_name $start_driver]}] in the start"
  } elseif {![regexp $buffer_pattern [$driver_master getName]]} {
    fail "clock net $leaf_name is driven by [pin_name $driver], a [$driver_master getName], not a clock buffer"
  } else {
    # Walk up from the leaf's driver in the start to the clock port.
    set net $start_leaf
    set path {}
    set end "no port within 64 cells"
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]]} {
        set end "port [[lindex [$net getBTerms] 0] getName]"
        break
      }
      set up [driver_of $net]
      if {$up eq "NULL"} {
        set end "undriven net [$net getName]"
        break
      }
      set cell [$up getInst]
      set cell_master [[$cell getMaster] getName]
      if {![regexp $buffer_pattern $cell_master]} {
        set end "[$cell getName] ($cell_master)"
        break
      }
      lappend path [$cell getName]
      set input [$cell findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        set end "[$cell getName] without an input net"
        break
      }
      set net [$input getNet]
    }
    if {$end ne "port $clock"} {
      fail "clock net $leaf_name is not on the $clock tree through buffers alone: above it [join $path {, }], then $end"
    } else {
      puts "leaf $leaf_name, driven by [pin_name $driver] ([$driver_master getName]), [llength $path] buffers and inverters from the $clock port, no clock gate"
    }
  }
  set start_sinks [sinks_of $start_leaf]
  set eco_sinks [sinks_of $leaf]
  puts "leaf $leaf_name: [llength $start_sinks] sinks in the start, [llength $eco_sinks] in the ECO, limit $fanout_limit (antenna cells left out)"
  if {[llength $eco_sinks] > $fanout_limit} {
    fail "clock leaf $leaf_name has [llength $eco_sinks] sinks with $flop_name, over $fanout_limit"
  }
  foreach sink $start_sinks {
    if {$sink ni $eco_sinks} {
      puts "  $sink left the leaf"
    }
  }
  if {"$flop_name/CLK" ni $eco_sinks} {
    fail "$flop_name/CLK is not among the sinks of $leaf_name"
  }
}

# Scan chains of both databases, traced from each scan_in port through buffers and delay cells to an SCD
# pin, and from each flop's Q on to the next SCD, or through the scan_out gate to its port.
set pass_pattern {^sg13g2_(buf_[0-9]+|dlygate[0-9a-z]+_[0-9]+)$}
set gate_pattern {^sg13g2_and2_[0-9]+$}
proc reached {net} {
  set scan_pins {}
  set ports {}
  set pending [list [list $net 0]]
  set visited {}
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gated
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD" && !$gated} {
        lappend scan_pins $iterm
      } elseif {[regexp $::pass_pattern $master] || (!$gated && [regexp $::gate_pattern $master])} {
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$gated || [regexp $::gate_pattern $master]}]]
        }
      }
    }
  }
  return [list $scan_pins $ports]
}
proc trace_chains {block title} {
  set chains {}
  for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    set net [$port getNet]
    set chain {}
    set visited {}
    while {1} {
      if {$net eq "NULL"} {
        fail "$title chain $index is open after [llength $chain] registers"
        break
      }
      lassign [reached $net] scan_pins ports
      if {[llength $scan_pins] > 1} {
        fail "$title chain $index forks after [llength $chain] registers into [lmap pin $scan_pins {pin_name $pin}]"
        break
      }
      if {[llength $scan_pins] == 0} {
        if {"scan_out\[$index\]" ni $ports} {
          fail "$title chain $index ends after [llength $chain] registers at [$net getName] without reaching scan_out\[$index\]"
        }
        break
      }
      set inst [[lindex $scan_pins 0] getInst]
      if {[dict exists $visited [$inst getName]]} {
        fail "$title chain $index loops at [$inst getName]"
        break
      }
      dict set visited [$inst getName] 1
      lappend chain [$inst getName]
      set output [$inst findITerm Q]
      set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
    lappend chains $chain
  }
  if {![llength $chains]} {
    fail "$title has no scan_in port"
  }
  return $chains
}
proc read_report {file} {
  set lines {}
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^chain ([0-9]+): ([0-9]+) registers, (\S+), from (\S+) to (\S+)$} $line -> index count owner first last]} {
      close $channel
      stop "unparsed line in $file: $line"
    }
    lappend lines [list $index $count $owner $first $last]
  }
  close $channel
  return $lines
}
proc compare_report {chains file title} {
  set report [read_report $file]
  if {[llength $report] != [llength $chains]} {
    fail "$file lists [llength $report] chains, the $title traces [llength $chains]"
    return $report
  }
  foreach line $report chain $chains {
    lassign $line index count owner first last
    set traced [list [llength $chain] [lindex $chain 0] [lindex $chain end]]
    if {$traced ne [list $count $first $last]} {
      fail "$title chain $index traces [lindex $traced 0] registers from [lindex $traced 1] to [lindex $traced 2], $file has $count from $first to $last"
    }
  }
  return $report
}

set start_chains [trace_chains $start_block start]
set eco_chains [trace_chains $block ECO]
set start_report [compare_report $start_chains $::env(ECO_START_CHAINS) start]
set eco_report [compare_report $eco_chains $::env(ECO_CHAINS) ECO]
puts "chains in the start: [lmap chain $start_chains {llength $chain}]"
puts "chains in the ECO: [lmap chain $eco_chains {llength $chain}]"

set home -1
for {set index 0} {$index < [llength $eco_chains]} {incr index} {
  set position [lsearch -exact [lindex $eco_chains $index] $flop_name]
  if {$position >= 0} {
    set home $index
    break
  }
}
if {$home < 0} {
  fail "$flop_name is on no scan chain of the ECO"
} elseif {$position == 0} {
  fail "$flop_name is the first register of chain $home, so its SCD is not driven by a register of a start chain"
} else {
  set eco_chain [lindex $eco_chains $home]
  set previous [lindex $eco_chain [expr {$position - 1}]]
  set next [expr {$position + 1 < [llength $eco_chain] ? [lindex $eco_chain [expr {$position + 1}]] : "scan_out\[$home\]"}]
  set start_chain [lindex $start_chains $home]
  set start_position [lsearch -exact $start_chain $previous]
  set expected [linsert $start_chain [expr {$start_position + 1}] $flop_name]
  if {$start_position < 0} {
    fail "$flop_name follows $previous, which is not on chain $home of the start"
  } elseif {$expected ne $eco_chain} {
    fail "chain $home of the ECO is not the start's chain with $flop_name after $previous"
  } else {
    puts "$flop_name is register [expr {$position + 1}] of chain $home, after $previous and before $next"
  }
  set owner [lindex [lindex $eco_report $home] 2]
  if {$owner ne $clock} {
    fail "chain $home of $::env(ECO_CHAINS) is on $owner, not on $clock"
  }
}
for {set index 0} {$index < [llength $eco_chains]} {incr index} {
  if {$index == $home} continue
  if {[lindex $eco_chains $index] ne [lindex $start_chains $index]} {
    fail "chain $index differs from the start's, though it does not hold $flop_name"
  }
}

# Scan enable as the other scan flops see it
set enable [[$flop findITerm SCE] getNet]
set start_enable [$start_block findNet [$enable getName]]
set enabled 0
if {$start_enable ne "NULL"} {
  foreach iterm [$start_enable getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr enabled
    }
  }
}
if {!$enabled} {
  fail "$flop_name/SCE is on [$enable getName], which drives no scan enable in the start"
} else {
  puts "$flop_name/SCE on [$enable getName], the scan enable of $enabled registers in the start"
}

if {$faults} {
  puts "check_eco_flop: $faults faults"
  exit 1
}
puts "check_eco_flop: clean, $flop_name on $leaf_name and chain $home"
