# Abstract, pin order and parasitics of a routed revision

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {HANDOFF_ODB HANDOFF_RULES HANDOFF_DIR HANDOFF_SPEF} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [list $::env(HANDOFF_ODB) $::env(HANDOFF_RULES)] {
  if {![file readable $file]} {
    stop "no $file"
  }
}
set out $::env(HANDOFF_DIR)

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "oviedo_tsb"} {
  stop "$::env(HANDOFF_ODB) holds no block oviedo_tsb"
}

# abstract
write_abstract_lef -bloat_occupied_layers $out/oviedo_tsb.lef

# pin order: every pin shape with its edge and its position along that edge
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

# Extraction as sign-off runs it: the kit's nominal rules with ten times the technology LEF's via
# resistance. The database is never written after this.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_SPEF)
if {![file size $::env(HANDOFF_SPEF)]} {
  stop "no parasitics written"
}
