# Macro placement: lists at the west edge, banks in two columns in the east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set pin_halo $::env(MACRO_PIN_HALO)
set edge_halo $::env(MACRO_EDGE_HALO)

proc ::macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set name [$inst getName]
    if {![regexp {\[(\d+)\]} $name -> index] && ![regexp {(\d+)} $name -> index]} {
      utl::error FLW 901 "no index in the path of macro $name"
    }
    lappend found [list $index $inst]
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Pin edge is the bottom edge in R0 and the top edge in MX. A blockage keeps cells off the pin
# edge by the pin halo, and cut_rows keeps them off the other edges by the edge halo.
proc ::put_macro {inst x y orientation pin_halo edge_halo} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu) - $edge_halo}]
  set x1 [expr {[$box xMax] / double($dbu) + $edge_halo}]
  if {$orientation eq "R0"} {
    set y1 [expr {[$box yMin] / double($dbu)}]
    set y0 [expr {$y1 - $pin_halo}]
  } else {
    set y0 [expr {[$box yMax] / double($dbu)}]
    set y1 [expr {$y0 + $pin_halo}]
  }
  create_blockage -region [list $x0 $y0 $x1 $y1]
}

proc ::on_rows {y} {
  return [expr {floor($y / 3.78 + 1e-6) * 3.78}]
}

# Cluster lists, two pairs at the west edge. In each pair the pin edges face each other across a
# channel that holds the two builders and the read registers.
set lists [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $lists] != 4} {
  utl::error FLW 902 "expected 4 cluster list macros, found [llength $lists]"
}
set list_height [expr {[[[lindex $lists 0] getMaster] getHeight] / double($dbu)}]
set list_channel 200.0
set x $core_x
put_macro [lindex $lists 0] $x $core_y MX $pin_halo $edge_halo
put_macro [lindex $lists 1] $x [expr {$core_y + [on_rows [expr {$list_height + $list_channel}]]}] R0 $pin_halo $edge_halo
put_macro [lindex $lists 2] $x [expr {$core_y + [on_rows [expr {$core_height - 2 * $list_height - $list_channel}]]}] MX $pin_halo $edge_halo
put_macro [lindex $lists 3] $x [expr {$core_y + [on_rows [expr {$core_height - $list_height}]]}] R0 $pin_halo $edge_halo

# Bank memories, two columns of six against the collector strip at the east edge. Rows pair up
# pin edge to pin edge across three channels, and the pairs stand back to back.
set banks [macros_of RM_IHPSG13_2P_256x16_c2_bm_bist]
if {[llength $banks] != 12} {
  utl::error FLW 903 "expected 12 bank macros, found [llength $banks]"
}
set bank_width [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set collector_width 100.0
set column_gap 40.0
set pair_gap [expr {4 * $edge_halo}]
set bank_channel [expr {($core_height - 6 * $bank_height - 2 * $pair_gap) / 3}]
set pair_pitch [expr {2 * $bank_height + $bank_channel + $pair_gap}]
set column_x [list \
  [expr {$core_x + $core_width - $collector_width - 2 * $bank_width - $column_gap}] \
  [expr {$core_x + $core_width - $collector_width - $bank_width}]]
set index 0
foreach bank $banks {
  set channel [expr {$index / 4}]
  set column [expr {$index % 2}]
  set upper [expr {($index / 2) % 2}]
  set x [expr {round([lindex $column_x $column] / 0.48) * 0.48}]
  set y [expr {$channel * $pair_pitch}]
  if {$upper} {
    set y [expr {min($y + $bank_height + $bank_channel, $core_height - $bank_height)}]
    put_macro $bank $x [expr {$core_y + [on_rows $y]}] R0 $pin_halo $edge_halo
  } else {
    put_macro $bank $x [expr {$core_y + [on_rows $y]}] MX $pin_halo $edge_halo
  }
  incr index
}

foreach inst [concat $lists $banks] {
  $inst setPlacementStatus FIRM
}
