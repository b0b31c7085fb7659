# Scan chains by location: seven on clk_core, one on hclk, each in a serpentine through its flops

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The clock port that reaches a register, through buffers, inverters and clock gates.
proc ::clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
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

# Rows of 50 um, walked left to right and right to left in turn.
proc ::serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / (50 * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set domains {clk_core {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  set port [clock_port_of $inst]
  if {$port ni {clk_core hclk}} {
    utl::error FLW 961 "[$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend domains $port $inst
}

set ordered [serpentine [dict get $domains clk_core]]
set per_chain [expr {([llength $ordered] + 6) / 7}]
set chains {}
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [lrange $ordered [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
}
lappend chains [serpentine [dict get $domains hclk]]

# A chain that ended on a synchronizer's first stage would make its scan output a crossing.
set stitched {}
foreach chain $chains {
  set last [expr {[llength $chain] - 1}]
  while {[regexp {sync\.stage1} [[lindex $chain $last] getName]]} {
    set chain [concat [lrange $chain 0 [expr {$last - 2}]] [list [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]]
  }
  lappend stitched $chain
}

# The scan enable as the registers see it, behind the port's input buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_enable getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set scan_enable [[[$iterm getInst] findITerm X] getNet]
  }
}

set and_master [[ord::get_db] findMaster sg13g2_and2_1]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $stitched {
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set port_net [$input_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in_$index"]
    $input_port connect $port_net
  }

  # The ports were buffered before the chains existed, so the chain's input gets its own buffer
  # beside the port.
  set input_net [odb::dbNet_create $block "scan_in_buffered_$index"]
  set input_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
  [$input_buffer findITerm A] connect $port_net
  [$input_buffer findITerm X] connect $input_net
  set port_box [$input_port getBBox]
  $input_buffer setLocation [$port_box xMin] [expr {max([$port_box yMin], [[$block getCoreArea] yMin])}]
  $input_buffer setPlacementStatus PLACED
  set previous $input_net
  foreach inst $chain {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # Gate the chain's end with scan_en, and buffer it to the port, in place of the RTL's tie.
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set tie_net [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      set ties [$tie_net getITerms]
      if {[llength $ties] == 1 && [string match sg13g2_tie* [[[[lindex $ties 0] getInst] getMaster] getName]]} {
        odb::dbInst_destroy [[lindex $ties 0] getInst]
        odb::dbNet_destroy $tie_net
      }
    } elseif {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $driver
    } else {
      $iterm disconnect
    }
  }
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm X] connect $output_net
  $gate setLocation {*}[[lindex $chain end] getLocation]
  $gate setPlacementStatus PLACED
  set port_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
  $buffer setLocation [$port_box xMin] [expr {max([$port_box yMin], [[$block getCoreArea] yMin])}]
  $buffer setPlacementStatus PLACED

  puts $report "chain $index: [llength $chain] registers, [clock_port_of [lindex $chain 0]], from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  incr index
}
close $report
puts "Scan chains: [lmap chain $stitched {llength $chain}]"

source $::env(PROJECT_DIR)/flow/check_constraints.tcl
