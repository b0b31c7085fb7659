# Macro legality: inside the core, on the grid, fixed, apart from each other

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set edge_halo [expr {round($::env(MACRO_EDGE_HALO) * [$block getDbUnitsPerMicron])}]
set faults {}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  lappend faults "no macro in the design"
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend faults "$name is not placed and fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid at $x $y"
  }
  if {[$inst getOrient] ni {R0 MX}} {
    lappend faults "$name has orientation [$inst getOrient], its pin edge faces no channel"
  }
}

# Two macros closer than both edge halos leave rows and routing no room.
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < 2 * $edge_halo} {
      lappend faults "[$first getName] and [$second getName] overlap or stand closer than two halos"
    }
  }
}

foreach fault $faults {
  puts "Illegal macro placement: $fault"
}
if {[llength $faults]} {
  utl::error FLW 921 "[llength $faults] macro placement faults"
}
puts "Macro placement legal: [llength $macros] macros"
