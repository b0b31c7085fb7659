# Utilization of a placed or routed database against the floorplan's limit

foreach name {CHECK_ODB UTILIZATION_LIMIT} {
  if {![info exists ::env($name)]} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "FAIL no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cells and macros over the core, counted as the floorplan check counts them: every instance but
# filler and decap cells (LEF class CORE SPACER). The kit has no tap cells, so nothing else is left out.
set cell_count 0
set cell_area 0.0
set macro_count 0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set box [$inst getBBox]
  set area [expr {[$box getDX] * double([$box getDY])}]
  if {[$master isBlock]} {
    incr macro_count
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
if {$core_area <= 0 || $cell_count == 0} {
  puts "FAIL $::env(CHECK_ODB) has no core area or no cells"
  exit 1
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set um2 [expr {double($dbu) * $dbu}]
puts [format "core %.2f x %.2f um, %.0f um2" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
  [expr {$core_area / $um2}]]
puts [format "%d cells of %.0f um2, %d macros of %.0f um2" $cell_count [expr {$cell_area / $um2}] \
  $macro_count [expr {$macro_area / $um2}]]
puts [format "utilization %.2f%%, limit %s%%" $utilization $::env(UTILIZATION_LIMIT)]

if {$unplaced} {
  puts "FAIL $unplaced instances are not placed"
  exit 1
}
if {$utilization > $::env(UTILIZATION_LIMIT)} {
  puts [format "FAIL utilization %.2f%% is over %s%%" $utilization $::env(UTILIZATION_LIMIT)]
  exit 1
}
puts "check_utilization: clean, $::env(CHECK_ODB)"
