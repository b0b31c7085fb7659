# Liberty, database and parasitics of one corner, sourced by the timing views

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)

# The cells come from the platform, as in the flow and in sign-off. The SRAMs' fast view is
# characterized at -55 C, the cells' at -40 C.
switch $corner {
  slow_1p08V_125C { set sram_view slow_1p08V_125C }
  typ_1p20V_25C   { set sram_view typ_1p20V_25C }
  fast_1p32V_m40C { set sram_view fast_1p32V_m55C }
  default { stop "unknown corner $corner" }
}
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_$sram_view.lib
}
foreach file [concat $libraries [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF)]] {
  if {![file readable $file]} {
    stop "no $file"
  }
}

foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
