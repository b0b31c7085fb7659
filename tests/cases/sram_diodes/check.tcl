# The SRAM input diode guard on pins.def: SRAM_DIODE_MODE=check runs the guard alone, which must fail on
# A_ADDR[0]; SRAM_DIODE_MODE=insert gives the pins without a diode one first, and the guard must pass.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def tests/cases/sram_diodes/pins.def
# The case's rows lie 15 um under the macro, so its halo is taken as 10 um.
set ::env(POSTROUTE_SRAM_DIODE) sg13g2_antennanp
set ::env(POSTROUTE_SRAM_DIODE_REACH) 100
set ::env(MACRO_PIN_HALO) 10
source flow/sram_diodes.tcl
if {$::env(SRAM_DIODE_MODE) eq "insert"} {
  puts "inserted: [sram_diode_insert case_diode_]"
}
sram_diode_check "case $::env(SRAM_DIODE_MODE)"
