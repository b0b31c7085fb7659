# ECO edits of the small start layout that add the new flop in several ways (ECO_EDIT):
#   good        on the leaf with two sinks, after chain_reg_4 in chain 0
#   full_leaf   on the leaf that has eight sinks already, SCD tied low
#   new_leaf    on a new clock buffer, after chain_reg_4
#   gated_leaf  on the leaf behind the clock gate, after chain_reg_4
read_db $::env(ECO_EDIT_START)
set block [ord::get_db_block]
set db [ord::get_db]
set edit $::env(ECO_EDIT)

set flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_1] u_register_file.control_four_planes_reg]
$flop setLocation 105600 11340
$flop setPlacementStatus PLACED
[$flop findITerm SCE] connect [$block findNet scan_enable]
set q_net [odb::dbNet_create $block u_register_file.control_four_planes]
[$flop findITerm Q] connect $q_net

switch $edit {
  good { set leaf [$block findNet clknet_leaf_room] }
  full_leaf { set leaf [$block findNet clknet_leaf_full] }
  gated_leaf { set leaf [$block findNet clknet_leaf_gated] }
  new_leaf {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clkbuf_leaf_new]
    $buffer setLocation 125280 11340
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet clknet_root]
    set leaf [odb::dbNet_create $block clknet_leaf_new]
    [$buffer findITerm X] connect $leaf
  }
  default { error "unknown ECO_EDIT $edit" }
}
[$flop findITerm CLK] connect $leaf

if {$edit eq "full_leaf"} {
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] scan_tie]
  $tie setLocation 144480 11340
  $tie setPlacementStatus PLACED
  set tie_net [odb::dbNet_create $block scan_tie_low]
  [$tie findITerm L_LO] connect $tie_net
  [$flop findITerm SCD] connect $tie_net
} else {
  set successor [[$block findInst u_core.chain_reg_5] findITerm SCD]
  $successor disconnect
  [$flop findITerm SCD] connect [$block findNet u_core.q_4]
  $successor connect $q_net
}

write_db $::env(ECO_EDIT_OUT)
