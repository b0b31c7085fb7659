# Floorplan and scan check of the placed design against the plan and the flow's settings

if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  set database $::env(RESULTS_DIR)/3_place.odb
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set faults 0

proc fail {message} {
  puts "FAIL $message"
  incr ::faults
}

proc microns {value} {
  return [format %.2f [expr {$value / double($::dbu)}]]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![[$inst getMaster] isFiller]} {
    lappend cells $inst
  }
}

# outline and utilization
set aspect [expr {[$core dx] / double([$core dy])}]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.01 * $::env(CORE_ASPECT)} {
  fail "core aspect ratio [format %.3f $aspect], planned $::env(CORE_ASPECT)"
}
set cell_area 0.0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + [$box getDX] * double([$box getDY])}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %s x %s um, %d cells of %.0f um2, %d macros of %.0f um2, utilization %.1f%%" \
  [microns [$core dx]] [microns [$core dy]] [llength $cells] [expr {$cell_area / $dbu / $dbu}] \
  [llength $macros] [expr {$macro_area / $dbu / $dbu}] $utilization]
if {$utilization > $::env(UTILIZATION_LIMIT)} {
  fail [format "utilization %.1f%% over the planned %s%%" $utilization $::env(UTILIZATION_LIMIT)]
}

# Macro orientation: R0 has its pins on the bottom edge, MX on the top edge. Each pin edge must
# face the pin edge of another macro across a channel at least two keep-outs wide.
set pin_halo [expr {round($::env(MACRO_PIN_HALO) * $dbu)}]
set edge_halo [expr {round($::env(MACRO_EDGE_HALO) * $dbu)}]
foreach inst $macros {
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "[$inst getName] has orientation $orient"
    continue
  }
  set partner ""
  foreach other $macros {
    if {$other eq $inst || [$other getOrient] eq $orient} continue
    set facing [$other getBBox]
    if {[$facing xMin] != [$box xMin]} continue
    if {$orient eq "MX"} {
      set gap [expr {[$facing yMin] - [$box yMax]}]
    } else {
      set gap [expr {[$box yMin] - [$facing yMax]}]
    }
    if {$gap >= 2 * $pin_halo && ($partner eq "" || $gap < [lindex $partner 1])} {
      set partner [list $other $gap]
    }
  }
  if {$partner eq ""} {
    fail "the pin edge of [$inst getName] ($orient) faces no other macro's pin edge"
  } else {
    set pair([$inst getName]) $partner
  }
}

# Keep-outs: no cell within the pin-edge or the edge halo of a macro.
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $edge_halo}]
  set x1 [expr {[$box xMax] + $edge_halo}]
  if {[$inst getOrient] eq "R0"} {
    lappend keepouts [list $inst $x0 [expr {[$box yMin] - $pin_halo}] $x1 [expr {[$box yMax] + $edge_halo}]]
  } else {
    lappend keepouts [list $inst $x0 [expr {[$box yMin] - $edge_halo}] $x1 [expr {[$box yMax] + $pin_halo}]]
  }
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {$intruders < 10} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
      incr intruders
    }
  }
}
if {$intruders >= 10} {
  fail "$intruders cells in macro keep-outs in all"
}

# Pin sides: hits west, stubs east, everything else south.
proc edge_of {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "port $name is not placed"
    continue
  }
  switch -glob $name {
    hit* { set planned west }
    stub* { set planned east }
    default { set planned south }
  }
  set edge [edge_of $bterm]
  if {$edge ne $planned} {
    fail "port $name is on the $edge edge, planned $planned"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal2 Metal3}} {
        fail "port $name has a pin on $layer"
      }
    }
  }
}

# Each plane's hit pins sit at the mouth of the channel of its list pair.
set lists {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x32_c2_bm_bist"} {
    regexp {\[(\d+)\]} [$inst getName] -> index
    if {![info exists index]} { regexp {(\d+)} [$inst getName] -> index }
    lappend lists [list $index $inst]
    unset index
  }
}
set lists [lmap entry [lsort -integer -index 0 $lists] {lindex $entry 1}]
foreach {lower upper} {0 1 2 3} {
  set bottom [[[lindex $lists $lower] getBBox] yMax]
  set top [[[lindex $lists $upper] getBBox] yMin]
  foreach plane [list $lower $upper] {
    foreach bterm [$block getBTerms] {
      if {![string match "hit${plane}_*" [$bterm getName]]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      if {[$box yMin] < $bottom || [$box yMax] > $top} {
        fail "port [$bterm getName] lies outside the mouth of its list channel"
      }
    }
  }
}

# The core clock enters at the middle of the south edge.
set clock_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {abs(([$clock_box xMin] + [$clock_box xMax]) / 2 - $middle) > 50 * $dbu} {
  fail "clk_core is more than 50 um from the middle of the south edge"
}

# scan registers
set scan_registers 0
set scan_port_net [[$block findBTerm scan_en] getNet]
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} continue
  if {![string match sg13g2_sdfrbp_* [$master getName]]} {
    fail "register [$inst getName] is a [$master getName], not a scan register"
    continue
  }
  incr scan_registers
  set net [[$inst findITerm SCE] getNet]
  for {set depth 0} {$net ne "NULL" && $net ne $scan_port_net && $depth < 30} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      set net NULL
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net ne $scan_port_net} {
    fail "the scan enable of [$inst getName] is not buffered from scan_en"
  }
  if {[[$inst findITerm SCD] getNet] eq "NULL"} {
    fail "the scan input of [$inst getName] is open"
  }
}
if {!$scan_registers} {
  fail "the design has no scan registers"
}
puts "$scan_registers scan registers"

# Scan chains: eight, each from scan_in[k] through registers of one clock to scan_out[k]. Buffers
# and delay cells may sit between the registers.
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# The port that a net reaches, directly or through buffers.
proc port_behind {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set port [port_behind [[$inst findITerm X] getNet]]
      if {$port ne ""} {
        return $port
      }
    }
  }
  return ""
}

# The next register on a chain, or the gate that drives a scan output, seen from a net.
proc next_in_chain {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      return [list register $inst]
    }
    if {[string match sg13g2_and2_* $master] && [string match scan_out* [port_behind [[$inst findITerm X] getNet]]]} {
      set found [list gate $inst]
    }
  }
  if {[llength $found]} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_in_chain [[$inst findITerm X] getNet]]
      if {[llength $found]} {
        return $found
      }
    }
  }
  return {}
}

set chained 0
for {set index 0} {$index < 8} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set end ""
  while {$net ne "NULL" && $length <= $scan_registers} {
    lassign [next_in_chain $net] kind inst
    if {$kind ne "register"} {
      set end $kind
      break
    }
    dict set clocks [clock_port_of $inst] 1
    incr length
    set net [[$inst findITerm Q] getNet]
  }
  if {$end ne "gate" || [port_behind [[$inst findITerm X] getNet]] ne "scan_out\[$index\]"} {
    fail "scan chain $index does not end in the scan_en gate of scan_out\[$index\]"
  }
  if {[dict size $clocks] != 1} {
    fail "scan chain $index runs on [dict size $clocks] clocks: [dict keys $clocks]"
  }
  puts "scan chain $index: $length registers on [dict keys $clocks]"
  incr chained $length
}
if {$chained != $scan_registers} {
  fail "the scan chains hold $chained of $scan_registers scan registers"
}

# Layers: signals on Metal2 to Metal5, the grid below TopMetal2, supply pins on TopMetal1.
if {$::env(MIN_ROUTING_LAYER) ne "Metal2" || $::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  fail "the flow routes on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), planned Metal2 to Metal5"
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
          fail "supply net [$net getName] has a shape on TopMetal2"
          break
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    fail "no supply pin $net_name"
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin $net_name has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# Room for the ECO in each bank channel, counted as free row area between the bank pin edges.
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_256x16_c2_bm_bist"} continue
  if {[$inst getOrient] ne "MX" || ![info exists pair([$inst getName])]} continue
  set facing [lindex $pair([$inst getName]) 0]
  set x0 [[$inst getBBox] xMin]
  set x1 [[$inst getBBox] xMax]
  set y0 [expr {[[$inst getBBox] yMax] + $pin_halo}]
  set y1 [expr {[[$facing getBBox] yMin] - $pin_halo}]
  set used 0.0
  foreach cell $cells {
    set box [$cell getBBox]
    set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
    set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
    if {$dx > 0 && $dy > 0} {
      set used [expr {$used + $dx * double($dy)}]
    }
  }
  set free [expr {(($x1 - $x0) * double($y1 - $y0) - $used) / $dbu / $dbu}]
  puts [format "bank channel under %s: %.0f um2 free" [$facing getName] $free]
  if {$free < $::env(ECO_ROOM_UM2)} {
    fail [format "the bank channel at %s um keeps %.0f um2 free, under %s" [microns $y0] $free $::env(ECO_ROOM_UM2)]
  }
}

if {$faults} {
  puts "check_floorplan: $faults faults in $database"
  exit 1
}
puts "check_floorplan: clean, $database"
