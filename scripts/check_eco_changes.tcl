# Instances that the ECO added, moved, removed or resized on its start database

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

foreach name {CHECK_ODB ECO_START ECO_CHANGE_LIMIT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
foreach file [list $::env(ECO_START) $::env(CHECK_ODB)] {
  if {![file readable $file]} {
    stop "no database $file"
  }
}
set limit $::env(ECO_CHANGE_LIMIT)
if {![string is integer -strict $limit]} {
  stop "ECO_CHANGE_LIMIT '$limit' is not a count"
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start_block [[$start_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
if {[$start_block getDbUnitsPerMicron] != $dbu} {
  stop "the start and the ECO database differ in units per micron"
}

# Fill and decap cells (LEF class CORE SPACER) are counted apart, since the ECO takes them out and puts
# them back wherever it places a cell. Every other instance, macros included, counts against the limit.
proc kind {master} {
  if {[$master isFiller]} {
    return fill
  }
  return logic
}
proc place_of {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y [$inst getOrient]]
}
proc where {inst} {
  lassign [$inst getLocation] x y
  format "(%.3f, %.3f) um %s" [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}] [$inst getOrient]
}

set start_cells {}
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  dict set start_cells [$inst getName] [list [$master getName] [kind $master] [$master isBlock] [place_of $inst] [where $inst]]
}

foreach group {logic fill} {
  foreach change {added moved removed resized} {
    dict set counts $group $change 0
    dict set listed $group $change {}
  }
}
set macro_faults {}
proc note {group change line} {
  set count [dict get $::counts $group $change]
  dict set ::counts $group $change [incr count]
  if {$count <= 20} {
    dict set ::listed $group $change [concat [dict get $::listed $group $change] [list $line]]
  }
}

set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set group [kind $master]
  if {![dict exists $start_cells $name]} {
    note $group added "$name [$master getName] at [where $inst]"
    if {[$master isBlock]} {
      lappend macro_faults "macro $name was added"
    }
    continue
  }
  dict set seen $name 1
  lassign [dict get $start_cells $name] start_master start_group start_macro start_place start_where
  if {$start_group ne $group} {
    set group logic
  }
  if {$start_master ne [$master getName]} {
    note $group resized "$name $start_master to [$master getName]"
    if {$start_macro || [$master isBlock]} {
      lappend macro_faults "macro $name changed from $start_master to [$master getName]"
    }
  }
  if {$start_place ne [place_of $inst]} {
    note $group moved "$name [$master getName] from $start_where to [where $inst]"
    if {$start_macro || [$master isBlock]} {
      lappend macro_faults "macro $name moved from $start_where to [where $inst]"
    }
  }
}
dict for {name record} $start_cells {
  if {[dict exists $seen $name]} continue
  lassign $record start_master start_group start_macro start_place start_where
  note $start_group removed "$name $start_master at $start_where"
  if {$start_macro} {
    lappend macro_faults "macro $name was removed"
  }
}

# Special wiring of every supply net, shape by shape, so that a change anywhere in the grid shows.
proc grid_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechVia] ne "NULL"} {
          set layer "via [[$box getTechVia] getName]"
        } elseif {[$box getBlockVia] ne "NULL"} {
          set layer "via [[$box getBlockVia] getName]"
        } else {
          set layer [[$box getTechLayer] getName]
        }
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}
set grid_faults {}
set start_grid [grid_shapes $start_block]
set grid [grid_shapes $block]
set grid_boxes 0
dict for {net boxes} $start_grid {
  incr grid_boxes [llength $boxes]
  if {![dict exists $grid $net]} {
    lappend grid_faults "supply net $net is not in the ECO"
    continue
  }
  set eco_boxes [dict get $grid $net]
  if {$eco_boxes ne $boxes} {
    set first 0
    while {[lindex $boxes $first] eq [lindex $eco_boxes $first]} {
      incr first
    }
    lappend grid_faults "grid of $net differs: [llength $boxes] special shapes in the start, [llength $eco_boxes] in the ECO, first difference [list [lindex $boxes $first]] against [list [lindex $eco_boxes $first]] (dbu)"
  }
}
dict for {net boxes} $grid {
  if {![dict exists $start_grid $net]} {
    lappend grid_faults "supply net $net is new in the ECO"
  }
}
if {![dict size $start_grid]} {
  lappend grid_faults "the start has no supply net"
}

# report
puts "start $::env(ECO_START): [llength [$start_block getInsts]] instances"
puts "ECO $::env(CHECK_ODB): [llength [$block getInsts]] instances"
puts "Instances are matched by name. Added: not in the start. Removed: not in the ECO. Moved: another location\
or orientation. Resized: another master. A resized instance that also moved counts in both."
foreach group {logic fill} title {{cells and macros} {fill and decap cells (CORE SPACER), not counted against the limit}} {
  puts [format "%s: %d added, %d moved, %d removed, %d resized" $title {*}[lmap change {added moved removed resized} \
    {dict get $counts $group $change}]]
}
foreach change {added moved removed resized} {
  foreach line [dict get $listed logic $change] {
    puts "  $change $line"
  }
  if {[dict get $counts logic $change] > 20} {
    puts "  ... [expr {[dict get $counts logic $change] - 20}] more $change"
  }
}
puts "supply grid: [dict size $start_grid] nets, $grid_boxes special shapes in the start compared shape by shape"

set changed [expr {[dict get $counts logic added] + [dict get $counts logic moved]}]
set faults 0
puts "added plus moved: $changed, limit $limit"
if {$changed > $limit} {
  puts "FAIL $changed instances added or moved, over the limit of $limit"
  incr faults
}
foreach fault [concat $macro_faults $grid_faults] {
  puts "FAIL $fault"
  incr faults
}
if {$faults} {
  puts "check_eco_changes: $faults faults"
  exit 1
}
puts "check_eco_changes: clean, $::env(CHECK_ODB)"
