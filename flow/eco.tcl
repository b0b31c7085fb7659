# Four-plane ECO on the signed-off routed database: CONTROL.FOUR_PLANES, its read, and the fire
# decision of the twelve banks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PROJECT_DIR)/flow/postroute_timing.tcl
set_thread_count $::env(NUM_CORES)

postroute_read_design $::env(ECO_SOURCE)
postroute_read_timing before
source $::env(ECO_NETS)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

source $::env(PROJECT_DIR)/flow/eco_route.tcl
eco_record_state

remove_fillers
log_cmd global_route -start_incremental

# helpers
proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 970 "ECO: no net $name"
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "ECO: no instance $name"
  }
  return $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A new cell goes where its inputs come from, and the legalizer moves it to free sites nearby.
proc eco_cell {master name pins output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    utl::error FLW 972 "ECO: cannot create $name"
  }
  set sum_x 0
  set sum_y 0
  set placed 0
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
    set driver [eco_driver $net]
    if {$driver ne "" && $driver ne $inst && $net ni $::eco_global_nets} {
      lassign [$driver getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr placed
    }
  }
  set out_net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $output] connect $out_net
  if {$placed} {
    $inst setLocation [expr {$sum_x / $placed}] [expr {$sum_y / $placed}]
  }
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $name
  return $out_net
}
set ::eco_cells {}
set ::eco_left {}
set ::eco_global_nets {}
set ::eco_anchor {}

# Taps of base nets
# A new gate input adds a load to the base net that it taps, and Liberty allows at most
# ECO_FANOUT_LIMIT loads on a net. A tap takes, of the nets that carry the signal in the polarity
# that the gate wants (eco_nets.py lists them), one with a free slot and the earliest arrival on the
# base's timing. Where none has a slot, it takes the other polarity through a new inverter, and where
# no net of either polarity has one, a copy of a net's driver on the same inputs.
set ::eco_fanout_limit $::env(ECO_FANOUT_LIMIT)
set ::eco_inverters 0

proc eco_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc eco_free {net {slots 1}} {
  return [expr {[eco_loads $net] + $slots <= $::eco_fanout_limit}]
}

# arrival at a net's driver on the base's timing, the later of rise and fall (0 without timing)
proc eco_arrival {net} {
  set name [$net getName]
  if {[info exists ::eco_arrival_cache($name)]} {
    return $::eco_arrival_cache($name)
  }
  set arrival 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin eq ""} break
    foreach property {arrival_max_rise arrival_max_fall} {
      if {![catch {get_property $pin $property} value] && [string is double -strict $value] && $value > $arrival} {
        set arrival $value
      }
    }
  }
  set ::eco_arrival_cache($name) $arrival
  return $arrival
}

# worst setup slack at a net's driver on the base's timing (0 without timing)
proc eco_slack {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && ![catch {get_property $pin slack_max} value] && [string is double -strict $value]} {
      return $value
    }
  }
  return 0
}

# the nets of a signal in one polarity with free slots, the earliest first
proc eco_candidates {group signal polarity {slots 1}} {
  set key $group,$signal
  set found {}
  if {![info exists ::eco_all($key)]} {
    return {}
  }
  foreach candidate $::eco_all($key) {
    lassign $candidate name candidate_polarity
    if {$candidate_polarity != $polarity} continue
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL" || ![eco_free $net $slots]} continue
    lappend found [list $net [eco_arrival $net]]
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# the polarity in which a tap needs no new cell, the preferred one first; -1 where neither has a slot
proc eco_polarity {group signal prefer {slots 1}} {
  foreach polarity [list $prefer [expr {1 - $prefer}]] {
    if {[llength [eco_candidates $group $signal $polarity $slots]]} {
      return $polarity
    }
  }
  return -1
}

# A net with a free slot that carries a signal in the polarity wanted (0 true, 1 complement)
proc eco_signal {group signal {polarity 0}} {
  set key $group,$signal
  if {![info exists ::eco_all($key)]} {
    utl::error FLW 973 "ECO: no net for $signal in $group"
  }
  set nets [eco_candidates $group $signal $polarity]
  if {[llength $nets]} {
    return [lindex $nets 0]
  }
  set other [expr {1 - $polarity}]
  set nets [eco_candidates $group $signal $other]
  if {![llength $nets]} {
    # no net of either polarity has a slot: a copy of the first net's driver, on the same inputs
    lassign [lindex $::eco_all($key) 0] name copy_polarity
    set source [eco_find_net $name]
    set driver [eco_driver $source]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        dict set inputs [[$iterm getMTerm] getName] [eco_slot [$iterm getNet]]
      } elseif {[$iterm isOutputSignal]} {
        set output [[$iterm getMTerm] getName]
      }
    }
    set copy [eco_cell [[$driver getMaster] getName] four_planes_${group}_copy_$signal $inputs $output]
    puts "ECO $group: $signal copied from [$driver getName], whose nets have no free slot"
    lappend ::eco_all($key) [list [$copy getName] $copy_polarity]
    return [eco_signal $group $signal $polarity]
  }
  set inverter four_planes_${group}_[expr {$polarity ? "not_" : ""}]${signal}_[incr ::eco_inverters]
  set out [eco_cell sg13g2_inv_1 $inverter [dict create A [lindex $nets 0]] Y]
  lappend ::eco_all($key) [list [$out getName] $polarity]
  return $out
}

# A net of the same value as a base net, with a free slot: the net itself, a copy that buffers
# drive from it, or the complement from its register's Q_N through a new inverter
proc eco_slot {net} {
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue candidate]
    if {[eco_free $candidate]} {
      return $candidate
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  set driver [eco_driver $net]
  if {$driver ne "" && [$driver findITerm Q_N] ne "NULL" && [[$driver findITerm Q] getNet] eq $net} {
    set q_n [[$driver findITerm Q_N] getNet]
    if {$q_n eq "NULL"} {
      set q_n [odb::dbNet_create [ord::get_db_block] four_planes_q_n_[incr ::eco_inverters]]
      [$driver findITerm Q_N] connect $q_n
    }
    if {[eco_free $q_n]} {
      set name four_planes_copy_[incr ::eco_inverters]
      puts "ECO: [$net getName] and its buffered copies have no free slot; $name inverts [$driver getName]/Q_N"
      return [eco_cell sg13g2_inv_1 $name [dict create A $q_n] Y]
    }
  }
  utl::error FLW 983 "ECO: no net of the value of [$net getName] has a free slot"
}

# AND of four matched signals, as a NOR of their complements where more of those have free slots.
# Each entry of signals is a signal name, or a list of signal names of which the one with the
# earliest free net is taken.
proc eco_and4 {group signals name {polarity -1} {inverted 0}} {
  if {$polarity < 0} {
    set score(0) 0
    set score(1) 0
    foreach entry $signals {
      foreach polarity {0 1} {
        foreach signal $entry {
          if {[llength [eco_candidates $group $signal $polarity]]} {
            incr score($polarity)
            break
          }
        }
      }
    }
    set polarity [expr {$score(1) > $score(0) ? 1 : 0}]
  }
  set nets {}
  foreach entry $signals {
    set best ""
    foreach signal $entry {
      set candidates [eco_candidates $group $signal $polarity]
      if {[llength $candidates] && ($best eq "" || [eco_arrival [lindex $candidates 0]] < [eco_arrival $best])} {
        set best [lindex $candidates 0]
      }
    }
    if {$best eq ""} {
      set best [eco_signal $group [lindex $entry 0] $polarity]
    }
    lappend nets $best
  }
  set pins [dict create A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3]]
  if {$inverted} {
    # the complement of the AND: a NAND of the signals, or an OR of their complements
    if {$polarity} {
      return [eco_cell sg13g2_or4_2 $name $pins X]
    }
    return [eco_cell sg13g2_nand4_1 $name $pins Y]
  }
  if {$polarity} {
    return [eco_cell sg13g2_nor4_2 $name $pins Y]
  }
  return [eco_cell sg13g2_and4_2 $name $pins X]
}

# Moves every input pin on a net, but those of the given instances, to another net. A scan chain
# stays on the old net: a buffer or delay cell that drives scan inputs alone stays, and one that
# drives other pins too hands its scan inputs back to the old net.
proc eco_move_loads {from to keep} {
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $keep} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && \
        ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    set scan {}
    set other 0
    foreach load [[[$inst findITerm X] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[[$load getMTerm] getName] eq "SCD"} {
        lappend scan $load
      } else {
        incr other
      }
    }
    if {![llength $scan]} continue
    if {!$other} {
      puts "ECO keeps [$inst getName], which drives scan inputs alone, on [$from getName]"
      lappend keep [$inst getName]
      continue
    }
    foreach load $scan {
      puts "ECO keeps the scan input [[$load getInst] getName]/SCD on [$from getName]"
      $load disconnect
      $load connect $from
    }
  }
  set moved 0
  foreach iterm [$from getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
    if {[[$iterm getInst] getName] in $keep} continue
    lappend ::eco_left $from
    $iterm disconnect
    $iterm connect $to
    incr moved
  }
  return $moved
}

# The register
# The new flop takes the write enable and reset of CONTROL.HOLD_HITS, and the scan enable of the chain it joins.
set hold [eco_find_inst {u_register_file.control_hold_hits$_DFFE_PN0P_}]
set hold_d [[$hold findITerm D] getNet]
set hold_mux [eco_driver $hold_d]
if {$hold_mux eq "" || ![string match sg13g2_mux2_* [[$hold_mux getMaster] getName]]} {
  utl::error FLW 974 "ECO: HOLD_HITS is not loaded through a mux2"
}
set hold_q [[$hold findITerm Q] getNet]
set hold_data [eco_find_net {request_wdata\[1\]}]
set write_data [eco_find_net {request_wdata\[0\]}]

set flop_name $::env(ECO_FLOP)
set flop [odb::dbInst_create $block [$hold getMaster] $flop_name]
lassign [$hold getLocation] hold_x hold_y
$flop setLocation $hold_x $hold_y
$flop setPlacementStatus PLACED
lappend ::eco_cells $flop_name
set strict [odb::dbNet_create $block control_four_planes]
[$flop findITerm Q] connect $strict
lappend ::eco_global_nets $strict
# the same mux as HOLD_HITS's, with bit 0 of the write data and the new flop's output
# The mux may take the write data through a repair buffer, so its data net is compared at the buffer's
# input.
proc eco_buffer_root {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set write_pins {}
foreach pin {A0 A1 S} {
  set net [[$hold_mux findITerm $pin] getNet]
  if {$net eq $hold_q} {
    set net $strict
  } elseif {[eco_buffer_root $net] eq [eco_buffer_root $hold_data]} {
    set net [eco_slot $write_data]
  } elseif {$pin ne "S"} {
    utl::error FLW 979 "ECO: HOLD_HITS's mux takes [$net getName] on $pin"
  } else {
    set net [eco_slot $net]
  }
  dict set write_pins $pin $net
}
set flop_d [eco_cell sg13g2_mux2_1 four_planes_write $write_pins X]
[$flop findITerm D] connect $flop_d

# Clock: the nearest clk_core leaf with a free fanout slot
set leaf ""
set leaf_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*clk_core* [$net getName]]} continue
  set sinks 0
  set registers 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    if {[[$iterm getMTerm] getName] ne "CLK"} { set registers 0 }
  }
  if {!$registers || $sinks >= $::env(ECO_LEAF_FANOUT)} continue
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / $sinks}]
  set y [expr {$sum_y / $sinks}]
  set distance [expr {abs($x - $hold_x) + abs($y - $hold_y)}]
  if {$leaf eq "" || $distance < $leaf_distance} {
    set leaf $net
    set leaf_distance $distance
    set leaf_sinks $sinks
    set leaf_x $x
    set leaf_y $y
  }
}
if {$leaf eq ""} {
  utl::error FLW 975 "ECO: no clk_core leaf with a free slot"
}
[$flop findITerm CLK] connect $leaf
puts [format "ECO clock leaf %s: %d sinks before, their middle %.1f um from HOLD_HITS" [$leaf getName] $leaf_sinks \
  [expr {double($leaf_distance) / $dbu}]]

# The flop goes among the leaf's sinks, so that the leaf's wire stays as short as it was.
$flop setLocation $leaf_x $leaf_y

# Reset: the net of HOLD_HITS's reset, or the nearest net of the same reset tree with a free slot
proc eco_reset_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set hold_reset [[$hold findITerm RESET_B] getNet]
set reset_root [eco_reset_root $hold_reset]
set reset_net ""
set reset_distance 0
foreach net [$block getNets] {
  set sinks 0
  set resets 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr sinks
    incr resets [expr {[[$iterm getMTerm] getName] eq "RESET_B"}]
  }
  if {!$resets || $sinks >= $::env(ECO_LEAF_FANOUT)} continue
  set driver [eco_driver $net]
  if {$driver eq "" || [eco_reset_root $net] ne $reset_root} continue
  lassign [$driver getLocation] x y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$reset_net eq "" || $distance < $reset_distance} {
    set reset_net $net
    set reset_distance $distance
  }
}
if {$reset_net eq ""} {
  utl::error FLW 981 "ECO: no net of the reset tree with a free slot"
}
[$flop findITerm RESET_B] connect $reset_net
puts [format "ECO reset net %s, its driver %.1f um from the flop" [$reset_net getName] [expr {double($reset_distance) / $dbu}]]



# Scan: after the clk_core flop of a chain nearest to the new flop, ahead of its successor
set scan_before ""
set scan_distance 0
foreach inst [$block getInsts] {
  if {$inst eq $flop || ![string match sg13g2_sdfrbp_* [[$inst getMaster] getName]]} continue
  if {[[$inst findITerm CLK] getNet] eq "NULL"} continue
  set q [[$inst findITerm Q] getNet]
  set successor ""
  foreach iterm [$q getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { set successor [$iterm getInst] }
  }
  if {$successor eq "" || [string match *sync* [$inst getName]]} continue
  if {![string match *clk_core* [[[$inst findITerm CLK] getNet] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$scan_before eq "" || $distance < $scan_distance} {
    set scan_before $inst
    set scan_after $successor
    set scan_distance $distance
  }
}
[$flop findITerm SCE] connect [eco_slot [[$scan_before findITerm SCE] getNet]]
[$flop findITerm SCD] connect [[$scan_before findITerm Q] getNet]
[$scan_after findITerm SCD] disconnect
[$scan_after findITerm SCD] connect $strict
puts "ECO scan: [$scan_before getName] -> $flop_name -> [$scan_after getName]"
set chain_file [open $::env(ECO_SCAN_LINK) w]
puts $chain_file [list [$scan_before getName] $flop_name [$scan_after getName]]
close $chain_file

# The read of CONTROL bit 0
set read_flop [eco_find_inst {u_register_file.read_data\[0\]$_DFFE_PP_}]
set read_d [[$read_flop findITerm D] getNet]
set index_high [eco_slot [[[eco_find_inst {u_ahb_slave.request_index\[6\]$_DFFE_PP_}] findITerm Q] getNet]]
set read_select [eco_cell sg13g2_nor2_1 four_planes_read_select \
  [dict create A [eco_signal register_file read_load 1] B $index_high] Y]
set read_bit [eco_cell sg13g2_and3_1 four_planes_read_bit \
  [dict create A $read_select B [eco_signal register_file index_low_control 0] C $strict] X]
set read_value [eco_cell sg13g2_or2_1 four_planes_read_value [dict create A $read_d B $read_bit] X]
[$read_flop findITerm D] disconnect
[$read_flop findITerm D] connect $read_value

# The fire decision of each bank
# The base's fire, stub mask and count stay, and the rule bit bends their inputs. Where the bit is
# set and the first mask lacks a plane, the group's three-plane flag is cleared and its opposite
# flag set: the base mask then takes the second mask, which is 1111 with the opposite pair, and the
# base count adds two votes. A group whose first mask holds two planes without the opposite pair
# completes four on its third vote, so its count takes one more. A stub is pushed when the final
# mask holds four planes and the old mask did not.
set rule_selects {}
set rule_off [odb::dbNet_create $block four_planes_rule_off]
lappend ::eco_global_nets $rule_off
set ::eco_spots {}

# The push's four-plane test, on the base's timing. The test may read the written mask, which holds
# the vote: in each plane the final or the written mask, whichever comes first, and the written mask
# in the plane whose net comes first. Or it may read the final mask alone, which mostly arrives
# ahead of the written mask, where the vote joins the push mux's select.
proc eco_push_test {bank polarity written_plane} {
  set latest 0
  set missing 0
  set entries {}
  foreach bit {0 1 2 3} {
    set signals [expr {$bit == $written_plane ? [list write_mask$bit] : [list final_mask$bit write_mask$bit]}]
    lappend entries $signals
    set first ""
    foreach signal $signals {
      set candidates [eco_candidates $bank $signal $polarity]
      if {[llength $candidates] && ($first eq "" || [eco_arrival [lindex $candidates 0]] < $first)} {
        set first [eco_arrival [lindex $candidates 0]]
      }
    }
    if {$first eq ""} {
      incr missing
    } elseif {$first > $latest} {
      set latest $first
    }
  }
  return [list [list $missing $latest] $polarity $entries]
}
proc eco_better {a b} {
  if {$b eq ""} { return $a }
  lassign [lindex $a 0] missing_a latest_a
  lassign [lindex $b 0] missing_b latest_b
  if {$missing_a < $missing_b || ($missing_a == $missing_b && $latest_a < $latest_b)} { return $a }
  return $b
}
set push_tests {}
set gains {}
for {set bank 0} {$bank < 12} {incr bank} {
  set written ""
  set final ""
  foreach polarity {0 1} {
    foreach plane {0 1 2 3} {
      if {[llength [eco_candidates $bank write_mask$plane $polarity]]} {
        set written [eco_better [eco_push_test $bank $polarity $plane] $written]
      }
    }
    set final [eco_better [eco_push_test $bank $polarity -1] $final]
  }
  if {$written eq ""} {
    utl::error FLW 985 "ECO: bank $bank has no net of the written mask with a free slot"
  }
  dict set push_tests $bank $written
  dict set final_tests $bank $final
  if {[lindex $final 0 0] <= [lindex $written 0 0]} {
    lappend gains [list $bank [expr {[lindex $written 0 1] - [lindex $final 0 1]}]]
  }
}
# The test reads the final mask in the banks where that gains at least 0.1 ns, at most
# ECO_PUSH_SELECTS of them, those that gain most first: the vote then joins the push mux's select, on a
# new inverter where no net of the vote's complement has a free slot.
set final_banks {}
foreach entry [lsort -real -decreasing -index 1 $gains] {
  lassign $entry bank gain
  if {$gain < 0.1 || [llength $final_banks] >= $::env(ECO_PUSH_SELECTS)} break
  lappend final_banks $bank
  dict set push_tests $bank [dict get $final_tests $bank]
  puts [format "ECO bank %d: the final mask alone gains %.3f ns on the four-plane test" $bank $gain]
}

for {set bank 0} {$bank < 12} {incr bank} {
  set name four_planes_b$bank
  set prefix "u_voter.g_bank\\\[$bank\\\].u_vote_bank."

  # The flags' own nets, whose loads the rule's versions take over
  set three [eco_find_net $::eco_net($bank,first_three)]
  set opposite [eco_find_net $::eco_net($bank,opposite)]
  if {$::eco_inv($bank,first_three) || $::eco_inv($bank,opposite)} {
    utl::error FLW 977 "ECO: bank $bank carries a flag inverted on its own net"
  }
  set first_four [eco_and4 $bank {first_mask0 first_mask1 first_mask2 first_mask3} ${name}_first_four]
  # The bit reaches the bank inverted (rule_off), one gate after the first mask's fourth plane.
  set opposite_flop [eco_find_inst "${prefix}update_opposite\$_DFF_P_"]
  set opposite_n [[$opposite_flop findITerm Q_N] getNet]
  if {$opposite_n eq "NULL"} {
    set opposite_n [odb::dbNet_create $block ${name}_opposite_n]
    [$opposite_flop findITerm Q_N] connect $opposite_n
  }
  set rule_three [eco_cell sg13g2_a21o_2 ${name}_three [dict create A1 $three A2 $rule_off B1 $first_four] X]
  set rule_opposite [eco_cell sg13g2_o21ai_1 ${name}_opposite [dict create A1 $rule_off A2 $first_four B1 $opposite_n] Y]
  set step [eco_cell sg13g2_nor4_2 ${name}_step [dict create A $three B $opposite C $rule_off D $first_four] Y]
  foreach pin {three/A2 opposite/A1 step/C} {
    lappend rule_selects ${name}_$pin
  }
  set rule_cells [list ${name}_three ${name}_opposite ${name}_step]
  foreach cell [list ${name}_first_four ${name}_three ${name}_step] {
    dict set ::eco_anchor $cell [$block findInst ${name}_first_four]
  }

  # The three-plane flag's loads take the rule's flag.
  foreach copy $::eco_copies($bank,first_three) {
    lassign $copy copy_name inverted
    if {$inverted} {
      utl::error FLW 977 "ECO: bank $bank carries first_three inverted on $copy_name"
    }
    set moved [eco_move_loads [eco_find_net $copy_name] $rule_three $rule_cells]
    puts "ECO bank $bank: $moved loads of $copy_name take the rule's first_three"
  }

  # The opposite flag leaves its register early and reaches the bank's logic through a long net,
  # often through one buffer beside the logic. The rule's gate goes beside that logic and drives its
  # pins itself, and the buffer carries the flag's complement (Q_N) to the gate, so that the first
  # mask's fourth plane crosses no long net. Where the flag's net has no such single buffer, the gate
  # takes the net's loads.
  foreach copy $::eco_copies($bank,opposite) {
    lassign $copy copy_name inverted
    if {$inverted} {
      utl::error FLW 977 "ECO: bank $bank carries opposite inverted on $copy_name"
    }
    set copy_net [eco_find_net $copy_name]
    set buffers {}
    set direct {}
    set delays 0
    foreach iterm [$copy_net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getName] in $rule_cells} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] in {SCD SCE}} continue
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
      } elseif {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        incr delays
      } else {
        lappend direct $iterm
      }
    }
    set absorbed ""
    if {[llength $buffers] == 1 && !$delays} {
      set buffer [lindex $buffers 0]
      set buffered [[$buffer findITerm X] getNet]
      set pins {}
      foreach iterm [$buffered getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[[$iterm getMTerm] getName] in {SCD SCE} || [string match sg13g2_buf_* $master] || \
            [string match sg13g2_dlygate* $master]} {
          set pins {}
          break
        }
        lappend pins $iterm
      }
      if {[llength $pins] && [llength [$buffered getBTerms]] == 0 && \
          [llength $pins] + [llength $direct] <= $::eco_fanout_limit} {
        set absorbed $buffer
      }
    }
    if {$absorbed eq ""} {
      set moved [eco_move_loads $copy_net $rule_opposite $rule_cells]
      puts "ECO bank $bank: $moved loads of $copy_name take the rule's opposite"
      continue
    }
    foreach iterm [concat $pins $direct] {
      $iterm disconnect
      $iterm connect $rule_opposite
    }
    [$absorbed findITerm A] disconnect
    [$absorbed findITerm A] connect $opposite_n
    set gate [$block findInst ${name}_opposite]
    [$gate findITerm B1] disconnect
    [$gate findITerm B1] connect $buffered
    puts "ECO bank $bank: the rule's opposite drives [llength $pins] loads of [$buffered getName] and [llength $direct] of\
      $copy_name; [$absorbed getName] carries the complement"
  }
  # the gate where its two nets, from the first-mask gate and to its loads, are shortest together
  dict set ::eco_spots ${name}_opposite [list [[$block findInst ${name}_opposite] findITerm A2] \
    [[$block findInst ${name}_opposite] findITerm Y]]

  # count after the firing vote
  # Where the third vote completes four planes (step), the count is the old count plus three,
  # saturating at 7, where the base's count is the old count plus two. Bit 0 comes from the old count
  # alone through a mux after the base's count: old2 | !old0. Bit 1 is the base's bit 1 flipped where
  # the step meets an old count of 1 or 3 (old0 & !old2), the only old counts at which the two sums
  # differ in bit 1; where the base's bit 1 drives more than ECO_COUNT_XOR_LOADS pins, a mux after it
  # takes old2 | !(old0 ^ old1) instead, since the XNOR cell drives weakly. Bit 2 is set where the
  # base's is or the step meets an odd old count. Each gate takes the old count in the polarity that
  # has a free slot, so that few inverters are needed.
  set count_cells {}
  foreach bit {0 1 2} {
    if {$::eco_inv($bank,fired_count$bit)} {
      utl::error FLW 982 "ECO: bank $bank carries count bit $bit inverted"
    }
    set count_net($bit) [eco_find_net $::eco_net($bank,fired_count$bit)]
  }
  foreach bit {0 1 2} {
    if {![info exists ::eco_all($bank,old_count$bit)]} {
      utl::error FLW 984 "ECO: bank $bank has no net of old count bit $bit"
    }
  }
  # bit 0: old2 | !old0
  set p0 [eco_polarity $bank old_count0 $::eco_inv($bank,old_count0)]
  set p2 [eco_polarity $bank old_count2 0]
  # where no net has a slot, the polarity of the net whose driver is copied
  if {$p0 < 0} { set p0 [lindex $::eco_all($bank,old_count0) 0 1] }
  if {$p2 < 0} { set p2 [lindex $::eco_all($bank,old_count2) 0 1] }
  set old0 [eco_signal $bank old_count0 $p0]
  set old2 [eco_signal $bank old_count2 $p2]
  switch $p2$p0 {
    00 { set plus_three(0) [eco_cell sg13g2_nand2b_1 ${name}_plus_three0 [dict create A_N $old2 B $old0] Y] }
    01 { set plus_three(0) [eco_cell sg13g2_or2_1 ${name}_plus_three0 [dict create A $old2 B $old0] X] }
    10 { set plus_three(0) [eco_cell sg13g2_nand2_1 ${name}_plus_three0 [dict create A $old2 B $old0] Y] }
    11 { set plus_three(0) [eco_cell sg13g2_nand2b_1 ${name}_plus_three0 [dict create A_N $old0 B $old2] Y] }
  }
  set count_next(0) [eco_cell sg13g2_mux2_2 ${name}_count0 \
    [dict create A0 $count_net(0) A1 $plus_three(0) S $step] X]
  lappend count_cells ${name}_count0
  if {[eco_loads $count_net(1)] <= $::env(ECO_COUNT_XOR_LOADS)} {
    # bit 1: the base's bit 1 XOR (step & old0 & !old2), as an XNOR with the NAND of the three
    set q2 [eco_polarity $bank old_count2 1]
    if {$q2 < 0} { set q2 [lindex $::eco_all($bank,old_count2) 0 1] }
    set old0 [eco_signal $bank old_count0 0]
    set old2 [eco_signal $bank old_count2 $q2]
    if {$q2} {
      set flip_n [eco_cell sg13g2_nand3_1 ${name}_count1_flip [dict create A $old2 B $step C $old0] Y]
    } else {
      set flip_n [eco_cell sg13g2_nand3b_1 ${name}_count1_flip [dict create A_N $old2 B $step C $old0] Y]
    }
    set count_next(1) [eco_cell sg13g2_xnor2_1 ${name}_count1 [dict create A $count_net(1) B $flip_n] Y]
    lappend count_cells ${name}_count1
  } else {
    # bit 1: old2 | !(old0 ^ old1), with the XOR of the two in the polarities taken
    set q0 [eco_polarity $bank old_count0 $::eco_inv($bank,old_count0)]
    set q1 [eco_polarity $bank old_count1 $::eco_inv($bank,old_count1)]
    if {$q0 < 0} { set q0 [lindex $::eco_all($bank,old_count0) 0 1] }
    if {$q1 < 0} { set q1 [lindex $::eco_all($bank,old_count1) 0 1] }
    set old_odd [eco_cell sg13g2_xor2_1 ${name}_old_odd \
      [dict create A [eco_signal $bank old_count0 $q0] B [eco_signal $bank old_count1 $q1]] X]
    # the XOR's net is the complement of old0 ^ old1 where one input is a complement
    set odd_polarity [expr {$q0 ^ $q1}]
    set p2 [eco_polarity $bank old_count2 0]
    if {$p2 < 0} { set p2 [lindex $::eco_all($bank,old_count2) 0 1] }
    set old2 [eco_signal $bank old_count2 $p2]
    switch $p2$odd_polarity {
      00 { set plus_three(1) [eco_cell sg13g2_nand2b_1 ${name}_plus_three1 [dict create A_N $old2 B $old_odd] Y] }
      01 { set plus_three(1) [eco_cell sg13g2_or2_1 ${name}_plus_three1 [dict create A $old2 B $old_odd] X] }
      10 { set plus_three(1) [eco_cell sg13g2_nand2_1 ${name}_plus_three1 [dict create A $old2 B $old_odd] Y] }
      11 { set plus_three(1) [eco_cell sg13g2_nand2b_1 ${name}_plus_three1 [dict create A_N $old_odd B $old2] Y] }
    }
    set count_next(1) [eco_cell sg13g2_mux2_2 ${name}_count1 \
      [dict create A0 $count_net(1) A1 $plus_three(1) S $step] X]
    lappend count_cells ${name}_count1
  }
  # bit 2: the base's bit 2, or the step on an odd old count (old 1 gives 4)
  set count_next(2) [eco_cell sg13g2_a21o_2 ${name}_count2 \
    [dict create A1 $step A2 [eco_signal $bank old_count0 0] B1 $count_net(2)] X]
  lappend count_cells ${name}_count2

  # The base's buffers from the count to the FIFO entries stay, and take the new count.
  foreach bit {0 1 2} {
    dict set ::eco_anchor [[eco_driver $count_next($bit)] getName] [eco_driver $count_net($bit)]
    eco_move_loads $count_net($bit) $count_next($bit) $count_cells
  }

  # push on four planes
  # The push mux takes the base's push where its select is set (the rule bit is off, the marker is
  # set, the old mask holds four planes, or, where the test reads the final mask, no vote), and the
  # four-plane test where it is clear. Under the select the base's push is what the rule asks: the
  # marker alone, since an old mask of four planes fires no base stub and without a vote the base's
  # push is the marker. The test is one mux from the push, and so is the base's push.
  lassign [dict get $push_tests $bank] cost polarity entries
  set selected [expr {$bank in $final_banks}]
  puts "ECO bank $bank: four-plane test on $entries, polarity $polarity, latest input at [lindex $cost 1] ns\
    [expr {$selected ? "(the vote in the select)" : ""}]"
  # where only the complement of the base's push exists, the new push is made in that polarity
  set inverted $::eco_inv($bank,push)
  set push_base [eco_find_net $::eco_net($bank,push)]
  set final_four [eco_and4 $bank $entries ${name}_final_four $polarity $inverted]
  set old_bits {}
  set tagged 0
  foreach bit {0 1 2 3} {
    if {[llength [eco_candidates $bank old_mask$bit 0]]} {
      lappend old_bits [eco_signal $bank old_mask$bit 0]
      set tagged 1
    } else {
      lappend old_bits [eco_signal $bank stored_mask$bit 0]
    }
  }
  if {!$tagged} {
    utl::error FLW 976 "ECO: bank $bank has no old mask bit with its tag"
  }
  set old_four [eco_cell sg13g2_and4_1 ${name}_old_four \
    [dict create A [lindex $old_bits 0] B [lindex $old_bits 1] C [lindex $old_bits 2] D [lindex $old_bits 3]] X]
  set marker [eco_signal $bank marker 0]
  if {$selected} {
    set select [eco_cell sg13g2_or4_1 ${name}_push_select \
      [dict create A $rule_off B $marker C $old_four D [eco_signal $bank vote 1]] X]
  } else {
    set select [eco_cell sg13g2_or3_1 ${name}_push_select [dict create A $rule_off B $marker C $old_four] X]
  }
  lappend rule_selects ${name}_push_select/A
  # Where the base's push has little setup slack, the mux is made of three NAND gates, which pass the
  # base's push about 0.06 ns faster, all beside the base's push.
  set push_slack [eco_slack $push_base]
  if {$push_slack < $::env(ECO_PUSH_GATE_SLACK)} {
    set base_half [eco_cell sg13g2_nand2_2 ${name}_push_base [dict create A $push_base B $select] Y]
    set test_half [eco_cell sg13g2_nand2b_1 ${name}_push_test [dict create A_N $select B $final_four] Y]
    set push [eco_cell sg13g2_nand2_2 ${name}_push [dict create A $base_half B $test_half] Y]
    dict set ::eco_anchor ${name}_push_base [eco_driver $push_base]
    dict set ::eco_anchor ${name}_push_test [eco_driver $push_base]
    puts [format "ECO bank %d: the push from NAND gates, the base's push at %.3f ns of slack" $bank $push_slack]
  } else {
    set push [eco_cell sg13g2_mux2_2 ${name}_push [dict create A0 $final_four A1 $push_base S $select] X]
  }
  dict set ::eco_anchor ${name}_push [eco_driver $push_base]
  # the test where the spans of its inputs and of its net to the push sum least
  set test [$block findInst ${name}_final_four]
  dict set ::eco_spots ${name}_final_four [concat [lmap pin {A B C D} {$test findITerm $pin}] \
    [list [$test findITerm [expr {$polarity == $inverted ? "X" : "Y"}]]]]
  puts "ECO bank $bank: [eco_move_loads $push_base $push [list ${name}_push ${name}_push_base]] loads take the rule's push"
}

# Placement of the new cells
# A cell that takes over the loads of a base net goes beside that net's driver, so that the net keeps
# its length. Each other new cell moves to the middle of the cells that drive it and the pins that it
# drives, a few times over, so that a bank's new cells sit together beside the logic they join.
dict for {name anchor} $::eco_anchor {
  lassign [$anchor getLocation] x y
  [$block findInst $name] setLocation $x $y
}

# A cell whose inputs and output should both stay short goes where the sum of its nets' spans is
# least: along each axis, at the end of some net's span of other pins that gives the least sum of
# distances to all spans, the one nearest the span of the last net (the output) on a tie.
proc eco_best_spot {inst iterms} {
  set spans {}
  foreach iterm $iterms {
    set xs {}
    set ys {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }
  set spot {}
  foreach axis {0 1} {
    set low_index [expr {2 * $axis}]
    set high_index [expr {2 * $axis + 1}]
    set out_low [lindex $spans end $low_index]
    set out_high [lindex $spans end $high_index]
    set best ""
    foreach span $spans {
      foreach candidate [list [lindex $span $low_index] [lindex $span $high_index]] {
        set cost 0
        foreach other $spans {
          set low [lindex $other $low_index]
          set high [lindex $other $high_index]
          incr cost [expr {$candidate < $low ? $low - $candidate : ($candidate > $high ? $candidate - $high : 0)}]
        }
        set tie [expr {$candidate < $out_low ? $out_low - $candidate : ($candidate > $out_high ? $candidate - $out_high : 0)}]
        if {$best eq "" || $cost < [lindex $best 1] || ($cost == [lindex $best 1] && $tie < [lindex $best 2])} {
          set best [list $candidate $cost $tie]
        }
      }
    }
    lappend spot [lindex $best 0]
  }
  $inst setLocation {*}$spot
}
dict for {name iterms} $::eco_spots {
  set inst [$block findInst $name]
  eco_best_spot $inst $iterms
  lassign [$inst getLocation] x y
  puts [format "ECO %s at (%.1f, %.1f) um" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# A test gate that lies far from its bank's push, where the bank's written mask and push logic are
# placed apart, drives its load through a buffer beside it, since a four-input gate is slow into a
# long wire.
dict for {name iterms} $::eco_spots {
  if {![regexp {^(four_planes_b[0-9]+)_final_four$} $name -> bank_name]} continue
  set test [$block findInst $name]
  lassign [$test getLocation] test_x test_y
  lassign [[$block findInst ${bank_name}_push] getLocation] push_x push_y
  set distance [expr {double(abs($test_x - $push_x) + abs($test_y - $push_y)) / $dbu}]
  if {$distance <= $::env(ECO_TEST_BUFFER_DISTANCE)} continue
  set test_net [[lindex $iterms end] getNet]
  set loads {}
  foreach iterm [$test_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set drive [eco_cell $::env(ECO_TEST_BUFFER) ${name}_drive [dict create A $test_net] X]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $drive
  }
  [$block findInst ${name}_drive] setLocation $test_x $test_y
  dict set ::eco_anchor ${name}_drive $test
  puts [format "ECO %s lies %.0f um from its push, and drives it through %s" $name $distance $::env(ECO_TEST_BUFFER)]
}

for {set round 0} {$round < 8} {incr round} {
  foreach name $::eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq $flop || [dict exists $::eco_anchor $name] || [dict exists $::eco_spots $name]} continue
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $::eco_global_nets} continue
      if {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            lassign [[$load getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr count
          }
        }
      } else {
        set driver [eco_driver $net]
        if {$driver ne ""} {
          lassign [$driver getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

# Dead logic
# Buffered copies of the base's count that only the FIFO entries read are left without a load, and
# go, with the buffers in front of them that then have none.
set removed 0
set candidates [lsort -unique $::eco_left]
while {[llength $candidates]} {
  set next {}
  foreach net $candidates {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    set driver [eco_driver $net]
    if {$loads || $driver eq "" || [$driver getName] in $::eco_cells} continue
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
    set input [[$driver findITerm A] getNet]
    puts "ECO removes unloaded $master [$driver getName]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend next $input
    incr removed
  }
  set candidates [lsort -unique $next]
}
puts "ECO cells removed: $removed"

# Rule bit fanout
# Each bank takes the bit inverted on four pins. A buffer beside the flop drives inverters that each
# take up to eight of those pins, banks in order of place (rows, then columns), so that an inverter
# serves two neighbouring banks and no net drives more than eight pins.
set trunk [eco_cell $::env(ECO_FANOUT_BUFFER) four_planes_rule_trunk [dict create A $strict] X]
lassign [$flop getLocation] flop_x flop_y
[$block findInst four_planes_rule_trunk] setLocation $flop_x $flop_y

set by_bank {}
foreach pin $rule_selects {
  lassign [split $pin /] inst_name term
  set inst [$block findInst $inst_name]
  regexp {four_planes_b([0-9]+)_} $inst_name -> bank
  dict lappend by_bank $bank [$inst findITerm $term]
}
set banks {}
dict for {bank iterms} $by_bank {
  lassign [[[lindex $iterms 0] getInst] getLocation] x y
  lappend banks [list $bank $x $y]
}
set banks [lsort -integer -index 2 [lsort -integer -index 1 $banks]]
set groups {}
set group {}
foreach member $banks {
  foreach iterm [dict get $by_bank [lindex $member 0]] {
    if {[llength $group] == $::eco_fanout_limit} {
      lappend groups $group
      set group {}
    }
    lappend group $iterm
  }
}
lappend groups $group
# the flop drives the trunk and the next flop of its chain alone, and the trunk the rest, where the
# trunk has room; else the write mux and the read take the flop's output too
if {[llength $groups] + 2 <= $::eco_fanout_limit} {
  foreach iterm [$strict getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] in {four_planes_write four_planes_read_bit}} {
      $iterm disconnect
      $iterm connect $trunk
    }
  }
}
set index 0
foreach group $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set name four_planes_rule_off_$index
  incr index
  set inverter [odb::dbInst_create $block [$db findMaster $::env(ECO_FANOUT_INVERTER)] $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm A] connect $trunk
  [$inverter findITerm Y] connect $out
  $inverter setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inverter setPlacementStatus PLACED
  lappend ::eco_cells $name
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $out
  }
}
puts "ECO: the rule bit reaches [llength $rule_selects] pins through [llength $groups] inverters"
odb::dbNet_destroy $rule_off

# Fanout of every net that a new cell touches, against the limit
set over 0
set seen {}
foreach name $::eco_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[eco_loads $net] > $::eco_fanout_limit} {
      puts "ECO fanout: [$net getName] has [eco_loads $net] loads, over $::eco_fanout_limit"
      incr over
    }
  }
}
puts "ECO nets over the fanout limit: $over"

# Scan chain report: the chain that the flop joined is one register longer
set net [[$scan_before findITerm SCD] getNet]
set chain ""
for {set steps 0} {$steps < 100000 && $chain eq ""} {incr steps} {
  set source [eco_driver $net]
  if {$source eq ""} break
  if {[regexp {^scan_in_buffer_([0-9]+)$} [$source getName] -> chain]} break
  if {[$source findITerm SCD] ne "NULL"} {
    set net [[$source findITerm SCD] getNet]
  } elseif {[$source findITerm A] ne "NULL"} {
    set net [[$source findITerm A] getNet]
  } else {
    break
  }
}
if {$chain eq ""} {
  utl::error FLW 978 "ECO: [$scan_before getName] is on no chain from a scan input"
}
set base_report [open $::env(ECO_SCAN_BASE)]
set eco_report [open $::env(REPORTS_DIR)/scan_chains.txt w]
while {[gets $base_report line] >= 0} {
  if {[regexp "^chain $chain: (\[0-9\]+) registers,(.*)$" $line -> count rest]} {
    set line "chain $chain: [expr {$count + 1}] registers,$rest"
  }
  puts $eco_report $line
}
close $base_report
close $eco_report
puts "ECO scan: the flop joins chain $chain"

puts "ECO cells added: [llength $::eco_cells]"
eco_finish $::eco_cells
