# Clock tree touch-up after the tree builder

# The kit's fanout limit holds on the tree as well.
set ::tree_fanout 8
set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Nearest leaf buffer with room for one more load, from a dict of leaf buffers and load counts
proc nearest_leaf {leaves x y} {
  set best NULL
  set best_distance 1e18
  dict for {leaf count} $leaves {
    if {$count >= $::tree_fanout} continue
    set d [distance $leaf $x $y]
    if {$d < $best_distance} {
      set best $leaf
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

# Halve a list of {x y item} at the median of its longer side until every part has at most
# size items within a box of span (half perimeter, dbu)
proc spatial_groups {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count == 1 || ($count <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set half [expr {$count / 2}]
  return [concat [spatial_groups [lrange $items 0 [expr {$half - 1}]] $size $span] \
    [spatial_groups [lrange $items $half end] $size $span]]
}

# Register tree leaves and their parents
set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core_regs [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves $inst [$iterm getInst]
      dict set branches [$iterm getInst] 1
    }
  }
}
if {![dict size $leaves]} {
  error "no leaf buffers on the register tree of clk_core"
}

# Registers that hang on a branch net directly are a stage early, so they go down to the
# nearest leaf.
set direct {}
foreach branch [dict keys $branches] {
  foreach iterm [[output_net $branch] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend direct $iterm
    }
  }
}

set leaf_loads {}
foreach leaf [dict keys $leaves] {
  dict set leaf_loads $leaf [load_count [output_net $leaf]]
}
foreach iterm $direct {
  lassign [$iterm getAvgXY] ok x y
  set leaf [lindex [nearest_leaf $leaf_loads $x $y] 0]
  $iterm disconnect
  $iterm connect [output_net $leaf]
  dict incr leaf_loads $leaf
}
puts "Moved [llength $direct] registers from branch nets to leaves"

# Branches left without loads
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match delaybuf_* [$inst getName]]} continue
    set net [output_net $inst]
    if {$net ne "NULL" && [load_count $net] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

# SRAM clock pins back on the nearest register leaves, so that they arrive with the registers
if {[info exists ::sram_clock_pins]} {
  foreach iterm $::sram_clock_pins {
    lassign [$iterm getAvgXY] ok x y
    lassign [nearest_leaf $leaf_loads $x $y] leaf d
    $iterm connect [output_net $leaf]
    dict incr leaf_loads $leaf
    puts [format "%s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[output_net $leaf] getName] [expr {$d / 1000.0}]]
  }
}

# Gates one level up
# The builder puts the clock gates on a tree of their own, and a gated register sits below its
# gate's leaf buffer, the gate and the gate's own tree. Where the parent of a gate leaf buffer has
# room for all of its gates, the leaf buffer goes, latest first.
estimate_parasitics -placement
set gate_leaves {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_clk_core [$inst getName]]} {
    lappend gate_leaves [list [get_property [get_pins [$inst getName]/X] arrival_max_rise] $inst]
  }
}
set lifted 0
foreach pair [lsort -real -decreasing -index 0 $gate_leaves] {
  set leaf [lindex $pair 1]
  set input [[$leaf findITerm A] getNet]
  set output [output_net $leaf]
  if {[load_count $input] - 1 + [load_count $output] > $::tree_fanout} continue
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $leaf
  odb::dbNet_destroy $output
  incr lifted
}
puts "Moved the gates of $lifted of [llength $gate_leaves] gate leaf buffers to their parents"

# Delay buffers
# The builder pads the register tree against the gate tree with about 110 delay buffers, four of
# them (0.55 ns) at the register root. They are removed, and skew is trimmed at the leaves below.
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [output_net $inst]
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "Removed $removed delay buffers"

# Port buffer and trunk
# The input's driving cell (sg13g2_buf_4) took 0.26 ns to drive the trunks to the die centre, and
# the port buffer alone 0.55 ns over the 1.2 mm, so a repeater halves the trunk.
# The edits above went through odb, so the estimate is made again before the resizer's own
# edits, which stop at EST-0104 otherwise.
estimate_parasitics -placement
set pin [$block findBTerm clk_core]
set pin_x [expr {[[$pin getBBox] xMin] / 1000.0}]
insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 -buffer_name clkbuf_port_clk_core \
  -location [list $pin_x 10.0]
set port_buffer [[lindex [[$pin getNet] getITerms] 0] getInst]
set trunk [[$port_buffer findITerm X] getNet]
set sum 0
set count 0
foreach iterm [$trunk getITerms] {
  if {[$iterm isOutputSignal]} continue
  lassign [$iterm getAvgXY] ok x y
  incr sum $y
  incr count
}
insert_buffer -net [$trunk getName] -buffer_cell sg13g2_buf_16 -buffer_name clkbuf_trunk_clk_core \
  -location [list $pin_x [expr {$sum / $count / 2000.0}]]

# Fanout and long nets
# Every net of both trees is visited, from the ports down through buffers and clock gates. A net
# over the fanout limit, or one of three loads or more spread over 500 um, is split into groups
# under new buffers. Near some SRAM columns the builder left a branch 800 to 1,100 um from its
# loads (0.4 to 0.55 ns), so a buffer for a group over 400 um away goes halfway to it.
set split_span 500000
set split_reach 400000
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet] [[$block findBTerm hclk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend tree_nets $net
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
set split 0
foreach net $tree_nets {
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  set count [llength $loads]
  if {$driver eq "NULL" || ($count < 3 && $count <= $::tree_fanout)} continue
  set groups [spatial_groups $loads $::tree_fanout $split_span]
  if {[llength $groups] > $::tree_fanout} {
    set groups [spatial_groups $loads $::tree_fanout 1e12]
  }
  if {[llength $groups] == 1} continue
  lassign [$driver getLocation] dx dy
  set buffers 0
  foreach group $groups {
    if {[llength $group] == 1 && $count <= $::tree_fanout} continue
    set sx 0
    set sy 0
    set pins {}
    foreach load $group {
      lassign $load x y load_pin
      incr sx $x
      incr sy $y
      lappend pins $load_pin
    }
    set x [expr {$sx / [llength $group]}]
    set y [expr {$sy / [llength $group]}]
    if {abs($x - $dx) + abs($y - $dy) > $split_reach} {
      set x [expr {($x + $dx) / 2}]
      set y [expr {($y + $dy) / 2}]
    }
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    incr split
    incr buffers
  }
  puts "[$net getName]: $count loads split under $buffers buffers"
}

# Skew trim
# Leaf buffers whose registers arrive over the skew window ahead of the latest clk_core pin get
# small buffers ahead of them, up to three a pass for about 0.14 ns each, and a second pass catches
# the leaves that the first left short.
# The trim estimates clock wires with an RC fitted to extracted arrivals, not the platform's. On the
# tree of run r11 the platform's clock wire RC put the latest register at 3.08 ns against 2.65 ns
# extracted after routing, and its error from leaf to leaf (up to 0.35 ns) hid 51 leaves that came out
# 0.57 to 0.69 ns early. The fitted RC was within 0.16 ns at every leaf. The platform's values come
# back after the trim, for the timing repair.
proc clock_leaf_arrivals {block} {
  set leaf_drivers {}
  set latest 0
  set pending [list [[$block findBTerm clk_core] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set arrival -1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ([$master isSequential] && ![string match *lgcp* [$master getName]])} {
        set pin_arrival [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        set arrival [expr {max($arrival, $pin_arrival)}]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {$arrival < 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaf_drivers [list [$iterm getInst] $arrival]
      }
    }
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $latest $leaf_drivers]
}

set_wire_rc -clock -resistance $::env(CTS_TRIM_WIRE_RES) -capacitance $::env(CTS_TRIM_WIRE_CAP)
set window $::env(CTS_SKEW_WINDOW)
set step 0.14
set pad_master [[ord::get_db] findMaster sg13g2_buf_4]
set pads 0
foreach pass {1 2} {
  estimate_parasitics -placement
  lassign [clock_leaf_arrivals $block] latest leaf_drivers
  set floor [expr {$latest - $window}]
  set earliest [tcl::mathfunc::min {*}[lmap pair $leaf_drivers {lindex $pair 1}]]
  set padded 0
  foreach pair $leaf_drivers {
    lassign $pair leaf arrival
    if {$arrival >= $floor || ![string match clkbuf_* [$leaf getName]]} continue
    set count [expr {min(3, int(ceil(($floor - $arrival) / $step)))}]
    lassign [$leaf getLocation] x y
    set input [$leaf findITerm A]
    for {set i 1} {$i <= $count} {incr i} {
      set pad [odb::dbInst_create $block $pad_master clkbuf_pad_$pads]
      set net [odb::dbNet_create $block clknet_pad_$pads]
      $net setSigType CLOCK
      [$pad findITerm A] connect [$input getNet]
      [$pad findITerm X] connect $net
      $input disconnect
      $input connect $net
      $pad setLocation $x [expr {$y + $i * [$pad_master getHeight]}]
      $pad setPlacementStatus PLACED
      set input [$pad findITerm A]
      incr pads
    }
    incr padded
  }
  puts [format "Trim pass %d: clk_core leaves %.3f to %.3f ns, %d leaves padded" $pass $earliest $latest $padded]
}
estimate_parasitics -placement
lassign [clock_leaf_arrivals $block] latest leaf_drivers
set earliest [tcl::mathfunc::min {*}[lmap pair $leaf_drivers {lindex $pair 1}]]
puts [format "Trimmed clk_core leaves %.3f to %.3f ns on the fitted clock wire RC: %d buffers ahead of leaves" \
  $earliest $latest $pads]
source $::env(PLATFORM_DIR)/setRC.tcl
global_connect

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
