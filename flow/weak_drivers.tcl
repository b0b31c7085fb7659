# Weak drivers on long wires
#
# A driver whose path is near failing and whose slow-corner slew and load pass the bounds is upsized
# when it is a buffer, and otherwise gets a strong buffer beside it that takes over its loads. The
# post-route repair applies the bounds as they stand, on extracted parasitics. Before routing they are
# scaled by WEAK_DRIVER_SCALE and the slack bound is wider: of the 128 drivers that r11's post-route
# repair took, 125 already stood in the placed design, their routed loads and slews came out a median
# 15% and 12% above the placement estimate, and their slack fell by 0.3 to 0.9 ns on the way.

set scale $::env(WEAK_DRIVER_SCALE)
set slew_bound [expr {$::env(WEAK_DRIVER_SLEW) * $scale}]
set load_bound [expr {$::env(WEAK_DRIVER_LOAD_FF) * $scale}]
set small_slew_bound [expr {$::env(WEAK_DRIVER_SMALL_SLEW) * $scale}]
set small_load_bound [expr {$::env(WEAK_DRIVER_SMALL_LOAD_FF) * $scale}]
set heavy_load [expr {$::env(WEAK_DRIVER_HEAVY_FF) * $scale}]
set estimated [expr {$::env(WEAK_DRIVER_PARASITICS) eq "placement"}]
set scene [sta::find_scene slow]

if {$estimated} {
  estimate_parasitics -placement
}
set weak {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match sg13g2_* $ref] || [string match *lgcp* $ref]} continue
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} continue
  set small [regexp {_[12]$} $ref]
  if {$slew <= $slew_bound && !($small && $slew > $small_slew_bound)} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= $::env(WEAK_DRIVER_SLACK)} continue
  set load [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]
  if {$slew > $slew_bound && $load > $load_bound || $small && $load > $small_load_bound} {
    dict set weak [get_full_name $pin] [list $ref $slew $load]
  }
}

set buffers 0
set sizes 0
dict for {name state} $weak {
  lassign $state ref slew load
  set cell [expr {$load > $heavy_load ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set pin [get_pins $name]
  set summary [format "%s (%s): %.1f fF, %.3f ns" $name $ref $load $slew]
  if {[string match sg13g2_buf_* $ref] && $ref ne "sg13g2_buf_16"} {
    puts "Weak driver $summary, now $cell"
    replace_cell [get_cells -of_objects $pin] $cell
    incr sizes
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    puts "Weak driver buffered $summary, $cell"
    insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $cell \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $::env(WEAK_DRIVER_PREFIX)_buffer_$buffers -net_name $::env(WEAK_DRIVER_PREFIX)_net_$buffers
    incr buffers
  }
}
puts [format "Weak drivers (slack under %.2f ns, bounds scaled by %.2f): %d upsized, %d buffered" \
  $::env(WEAK_DRIVER_SLACK) $scale $sizes $buffers]
if {$estimated} {
  estimate_parasitics -placement
}
