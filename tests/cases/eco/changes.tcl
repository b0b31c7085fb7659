# ECO edits of the small start layout for the change count. ECO_EDIT=over adds 197 buffers and moves three
# cells and the macro (201), resizes and removes a cell, swaps fill and takes a grid wire out of VDD.
# ECO_EDIT=limit adds exactly 200 buffers and nothing else.
read_db $::env(ECO_EDIT_START)
set block [ord::get_db_block]
set db [ord::get_db]

set count [expr {$::env(ECO_EDIT) eq "limit" ? 200 : 197}]
set master [$db findMaster sg13g2_buf_1]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create $block $master eco_buffer_$index]
  $inst setLocation [expr {125280 + 1920 * ($index % 50)}] [expr {3780 * (1 + $index / 50)}]
  $inst setPlacementStatus PLACED
}

if {$::env(ECO_EDIT) eq "over"} {
  foreach name {u_core.chain_reg_8 u_core.chain_reg_9} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 960}] $y
  }
  [$block findInst u_core.chain_reg_10] setOrient MY
  set macro [$block findInst u_list.sram_0]
  lassign [$macro getLocation] x y
  $macro setPlacementStatus PLACED
  $macro setLocation [expr {$x + 4800}] $y

  [$block findInst u_core.logic_1] swapMaster [$db findMaster sg13g2_buf_2]
  odb::dbInst_destroy [$block findInst u_core.logic_0]

  odb::dbInst_destroy [$block findInst FILLER_3]
  odb::dbInst_destroy [$block findInst FILLER_4]
  set fill [odb::dbInst_create $block [$db findMaster sg13g2_fill_4] FILLER_6]
  $fill setLocation 16320 15120
  $fill setOrient MX
  $fill setPlacementStatus PLACED

  odb::dbSWire_destroy [lindex [[$block findNet VDD] getSWires] 0]
}

write_db $::env(ECO_EDIT_OUT)
