# Supply check: every supply pin on its net, and each net one connected grid

set block [ord::get_db_block]
set faults 0

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      puts "Unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
      incr faults
    }
  }
}

# Before placement only the macros and the grid itself can be judged.
set stage_flags {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set stage_flags -floorplanning
    break
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$stage_flags} message]} {
    puts "Supply grid $net_name: $message"
    incr faults
  }
}

if {$faults} {
  utl::error FLW 931 "$faults supply faults"
}
puts "Supply check clean"
