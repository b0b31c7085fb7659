# Hand-off views of the routed block at one corner for chip assembly

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_SPEF HANDOFF_CORNER HANDOFF_DIR} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)

# Liberty of this corner alone, because with several corners loaded the timing model of the fast corner
# would get the slow clock-to-output delays
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow { set cell_view slow_1p08V_125C; set sram_view slow_1p08V_125C }
  typ  { set cell_view typ_1p20V_25C;   set sram_view typ_1p20V_25C }
  fast { set cell_view fast_1p32V_m40C; set sram_view fast_1p32V_m55C }
  default { stop "unknown corner $corner" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_view.lib]
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${sram}_$sram_view.lib
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "no Liberty $library"
  }
  read_liberty $library
}
set mode func
if {[info exists ::env(HANDOFF_MODE)]} {
  set mode $::env(HANDOFF_MODE)
}
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_SPEF) constraints/$mode.sdc] {
  if {![file readable $file]} {
    stop "no $file"
  }
}
read_db $::env(HANDOFF_ODB)
read_sdc constraints/$mode.sdc

# constraints of the mode as one file, without the project's helper procedures
write_sdc $out/oviedo_tsb.$mode.sdc
if {$mode ne "func"} {
  exit 0
}

set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# The chip top drives the inputs with its own cells, so the model leaves the block's assumed driver out
# of every arc.
set_drive 0 [all_inputs]

write_timing_model -library_name oviedo_tsb_$cell_view -cell_name oviedo_tsb $out/oviedo_tsb_$cell_view.lib
if {![file exists $out/oviedo_tsb_$cell_view.lib]} {
  stop "no timing model written"
}

if {$corner ne "typ"} {
  exit 0
}

# abstract and pin order, once
write_abstract_lef -bloat_occupied_layers $out/oviedo_tsb.lef

set block [ord::get_db_block]
set die [$block getDieArea]
set pins {}
foreach port [$block getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        [list west [expr {$x - [$die xMin]}] $y] \
        [list east [expr {[$die xMax] - $x}] $y] \
        [list south [expr {$y - [$die yMin]}] $x] \
        [list north [expr {[$die yMax] - $y}] $x]]
      set nearest [lindex [lsort -integer -index 1 $distances] 0]
      if {[$port getSigType] in {POWER GROUND}} {
        set nearest [list grid 0 $x]
      }
      lappend pins [list [lindex $nearest 0] [lindex $nearest 2] [$port getName] [$port getIoType] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}
set units [$block getDefUnits]
set file [open $out/oviedo_tsb.pins w]
puts $file "# side position_um port direction layer x_um y_um"
foreach pin [lsort -index 0 [lsort -integer -index 1 $pins]] {
  lassign $pin side position name direction layer x y
  puts $file [format "%-5s %10.3f %-16s %-6s %-9s %10.3f %10.3f" $side [expr {double($position) / $units}] \
    $name $direction $layer [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $file
puts "pins: [llength $pins]"
