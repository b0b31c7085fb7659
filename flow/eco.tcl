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

# A matched signal in the polarity that a gate wants, through a new inverter where only the
# complement exists
proc eco_signal {group signal {inverted 0}} {
  set key $group,$signal
  if {![info exists ::eco_net($key)]} {
    utl::error FLW 973 "ECO: no net for $signal in $group"
  }
  set net [eco_find_net $::eco_net($key)]
  if {$::eco_inv($key) == $inverted} {
    return $net
  }
  if {[info exists ::eco_net_other($key)]} {
    return [eco_find_net $::eco_net_other($key)]
  }
  if {![info exists ::eco_inverted($key)]} {
    set ::eco_inverted($key) [eco_cell sg13g2_inv_1 four_planes_${group}_not_$signal [dict create A $net] Y]
  }
  return $::eco_inverted($key)
}

# AND of four matched signals, as a NOR of their complements where those are what exists
proc eco_and4 {group signals name} {
  set inverted 0
  foreach signal $signals {
    incr inverted $::eco_inv($group,$signal)
  }
  if {$inverted > 2} {
    set nets [lmap signal $signals {eco_signal $group $signal 1}]
    return [eco_cell sg13g2_nor4_2 $name [dict create A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3]] Y]
  }
  set nets [lmap signal $signals {eco_signal $group $signal 0}]
  return [eco_cell sg13g2_and4_2 $name [dict create A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] D [lindex $nets 3]] X]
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
    set net $write_data
  } elseif {$pin ne "S"} {
    utl::error FLW 979 "ECO: HOLD_HITS's mux takes [$net getName] on $pin"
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
[$flop findITerm SCE] connect [[$scan_before findITerm SCE] getNet]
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
set index_high [[[eco_find_inst {u_ahb_slave.request_index\[6\]$_DFFE_PP_}] findITerm Q] getNet]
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
# completes four on its third vote, so its count takes one more. A stub is pushed when the written
# mask holds four planes and the old mask did not.
set rule_selects {}
set rule_off [odb::dbNet_create $block four_planes_rule_off]
lappend ::eco_global_nets $rule_off
for {set bank 0} {$bank < 12} {incr bank} {
  set name four_planes_b$bank
  set prefix "u_voter.g_bank\\\[$bank\\\].u_vote_bank."

  set three [eco_signal $bank first_three 0]
  set opposite [eco_signal $bank opposite 0]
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
  # The opposite flag's gate drives the flag register's old net, which is long, so it goes beside the
  # register; the others stay with the first-mask gate.
  foreach cell [list ${name}_first_four ${name}_three ${name}_step] {
    dict set ::eco_anchor $cell [$block findInst ${name}_first_four]
  }
  dict set ::eco_anchor ${name}_opposite $opposite_flop
  foreach {signal rule_net} [list first_three $rule_three opposite $rule_opposite] {
    foreach copy $::eco_copies($bank,$signal) {
      lassign $copy copy_name inverted
      if {$inverted} {
        utl::error FLW 977 "ECO: bank $bank carries $signal inverted on $copy_name"
      }
      set copy_net [eco_find_net $copy_name]
      set moved [eco_move_loads $copy_net $rule_net $rule_cells]
      puts "ECO bank $bank: $moved loads of $copy_name take the rule's $signal"
    }
  }

  # count after the firing vote
  # Where the third vote completes four planes (step), the count is one more than the base's. Where
  # the bank has a net of the old count, that is the old count plus three, saturating at 7, and a mux
  # after the base's count takes it, so the count path gains only the mux. Otherwise an incrementer
  # follows the base's count.
  set count_cells {}
  set old_count 1
  foreach bit {0 1 2} {
    if {![info exists ::eco_net($bank,old_count$bit)]} { set old_count 0 }
  }
  foreach bit {0 1 2} {
    if {$::eco_inv($bank,fired_count$bit)} {
      utl::error FLW 982 "ECO: bank $bank carries count bit $bit inverted"
    }
    set count_net($bit) [eco_find_net $::eco_net($bank,fired_count$bit)]
  }
  if {$old_count} {
    # Each gate takes the old count in the polarity that the bank has, so that no inverter is needed:
    # bit 0 is old2 | !old0, bit 1 is old2 | !(old0 ^ old1), bit 2 is old0 | old1 | old2.
    set old2 [eco_signal $bank old_count2 0]
    set old0 [eco_find_net $::eco_net($bank,old_count0)]
    set old1 [eco_find_net $::eco_net($bank,old_count1)]
    set low_inverted [expr {$::eco_inv($bank,old_count0) + $::eco_inv($bank,old_count1)}]
    if {$::eco_inv($bank,old_count0)} {
      set plus_three(0) [eco_cell sg13g2_or2_1 ${name}_plus_three0 [dict create A $old2 B $old0] X]
    } else {
      set plus_three(0) [eco_cell sg13g2_nand2b_1 ${name}_plus_three0 [dict create A_N $old2 B $old0] Y]
    }
    set old_odd [eco_cell sg13g2_xor2_1 ${name}_old_odd [dict create A $old0 B $old1] X]
    if {$low_inverted == 1} {
      set plus_three(1) [eco_cell sg13g2_or2_1 ${name}_plus_three1 [dict create A $old2 B $old_odd] X]
    } else {
      set plus_three(1) [eco_cell sg13g2_nand2b_1 ${name}_plus_three1 [dict create A_N $old2 B $old_odd] Y]
    }
    if {$low_inverted == 2} {
      set plus_three(2) [eco_cell sg13g2_nand3b_1 ${name}_plus_three2 [dict create A_N $old2 B $old0 C $old1] Y]
    } else {
      set plus_three(2) [eco_cell sg13g2_or3_1 ${name}_plus_three2 \
        [dict create A [eco_signal $bank old_count0 0] B [eco_signal $bank old_count1 0] C $old2] X]
    }
    foreach bit {0 1 2} {
      set count_next($bit) [eco_cell sg13g2_mux2_2 ${name}_count$bit \
        [dict create A0 $count_net($bit) A1 $plus_three($bit) S $step] X]
      lappend count_cells ${name}_count$bit
    }
  } else {
    puts "ECO bank $bank: no net of the old count, the step increments the base's count"
    set saturated [eco_cell sg13g2_and3_1 ${name}_saturated [dict create A $count_net(0) B $count_net(1) C $count_net(2)] X]
    set sum0 [eco_cell sg13g2_xor2_1 ${name}_sum0 [dict create A $count_net(0) B $step] X]
    set count_next(0) [eco_cell sg13g2_or2_1 ${name}_count0 [dict create A $sum0 B $saturated] X]
    set carry [eco_cell sg13g2_and2_1 ${name}_carry [dict create A $count_net(0) B $step] X]
    set sum1 [eco_cell sg13g2_xor2_1 ${name}_sum1 [dict create A $count_net(1) B $carry] X]
    set count_next(1) [eco_cell sg13g2_or2_1 ${name}_count1 [dict create A $sum1 B $saturated] X]
    set count_next(2) [eco_cell sg13g2_a21o_1 ${name}_count2 [dict create A1 $carry A2 $count_net(1) B1 $count_net(2)] X]
    set count_cells [list ${name}_saturated ${name}_sum0 ${name}_carry ${name}_sum1 ${name}_count2]
  }

  # The base's buffers from the count to the FIFO entries stay, and take the new count.
  foreach bit {0 1 2} {
    dict set ::eco_anchor [[eco_driver $count_next($bit)] getName] [eco_driver $count_net($bit)]
    eco_move_loads $count_net($bit) $count_next($bit) $count_cells
  }

  # push on four planes
  set written_four [eco_and4 $bank {write_mask0 write_mask1 write_mask2 write_mask3} ${name}_written_four]
  set old_bits {}
  set tagged 0
  foreach bit {0 1 2 3} {
    if {[info exists ::eco_net($bank,old_mask$bit)] && !$::eco_inv($bank,old_mask$bit)} {
      lappend old_bits [eco_signal $bank old_mask$bit 0]
      set tagged 1
    } else {
      lappend old_bits [eco_signal $bank stored_mask$bit 0]
    }
  }
  if {!$tagged} {
    utl::error FLW 976 "ECO: bank $bank has no old mask bit with its tag"
  }
  set old_not_four [eco_cell sg13g2_nand4_1 ${name}_old_not_four \
    [dict create A [lindex $old_bits 0] B [lindex $old_bits 1] C [lindex $old_bits 2] D [lindex $old_bits 3]] Y]
  # where only the complement of the base's push exists, the new push is made in that polarity
  set polarity $::eco_inv($bank,push)
  set push_four [eco_cell [expr {$polarity ? "sg13g2_a21oi_1" : "sg13g2_a21o_1"}] ${name}_push_four \
    [dict create A1 $written_four A2 $old_not_four B1 [eco_signal $bank marker 0]] [expr {$polarity ? "Y" : "X"}]]
  set push_base [eco_signal $bank push $polarity]
  set push [eco_cell sg13g2_mux2_2 ${name}_push [dict create A0 $push_four A1 $push_base S $rule_off] X]
  lappend rule_selects ${name}_push/S
  dict set ::eco_anchor ${name}_push [eco_driver $push_base]
  puts "ECO bank $bank: [eco_move_loads $push_base $push [list ${name}_push ${name}_push_four]] loads take the rule's push"
}

# Placement of the new cells
# A cell that takes over the loads of a base net goes beside that net's driver, so that the net keeps
# its length. Each other new cell moves to the middle of the cells that drive it and the pins that it
# drives, a few times over, so that a bank's new cells sit together beside the logic they join.
dict for {name anchor} $::eco_anchor {
  lassign [$anchor getLocation] x y
  [$block findInst $name] setLocation $x $y
}
for {set round 0} {$round < 8} {incr round} {
  foreach name $::eco_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq $flop || [dict exists $::eco_anchor $name]} continue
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
# Each bank takes the bit inverted on four pins. A buffer beside the flop drives one inverter for each
# pair of banks, placed between them, so that no net drives more than eight pins.
set trunk [eco_cell $::env(ECO_FANOUT_BUFFER) four_planes_rule_trunk [dict create A $strict] X]
lassign [$flop getLocation] flop_x flop_y
[$block findInst four_planes_rule_trunk] setLocation $flop_x $flop_y

# the flop drives the trunk and the next flop of its chain alone, and the trunk the rest
foreach iterm [$strict getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] in {four_planes_write four_planes_read_bit}} {
    $iterm disconnect
    $iterm connect $trunk
  }
}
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
for {set group 0} {$group < 6} {incr group} {
  set members [lrange $banks [expr {2 * $group}] [expr {2 * $group + 1}]]
  set sum_x 0
  set sum_y 0
  foreach member $members {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  set name four_planes_rule_off_$group
  set inverter [odb::dbInst_create $block [$db findMaster $::env(ECO_FANOUT_INVERTER)] $name]
  set out [odb::dbNet_create $block ${name}_net]
  [$inverter findITerm A] connect $trunk
  [$inverter findITerm Y] connect $out
  $inverter setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $inverter setPlacementStatus PLACED
  lappend ::eco_cells $name
  foreach member $members {
    foreach iterm [dict get $by_bank [lindex $member 0]] {
      $iterm disconnect
      $iterm connect $out
    }
  }
}
odb::dbNet_destroy $rule_off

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
