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

# Register tree leaves
set leaves {}
set branches {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_*_clk_core_regs [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves $inst [$iterm getInst]
      dict set branches [$iterm getInst] 0
    }
  }
}
if {![dict size $leaves]} {
  error "no leaf buffers on the register tree of clk_core"
}

# The builder's bottom branches are often pushed out of the SRAM columns, and some of their
# leaves end up 400 to 900 um away, which cost up to 0.35 ns. Each leaf goes to the nearest
# bottom branch with room instead. Registers that hang on a branch net directly are a stage
# early, so they go down to the nearest leaf.
set direct {}
foreach branch [dict keys $branches] {
  set count 0
  foreach iterm [[output_net $branch] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[dict exists $leaves $load]} continue
    if {[[$load getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend direct $iterm
    } else {
      incr count
    }
  }
  dict set branches $branch $count
}

set pairs {}
dict for {leaf parent} $leaves {
  lassign [$leaf getLocation] x y
  set near {}
  foreach branch [dict keys $branches] {
    lappend near [list [distance $branch $x $y] $leaf $branch]
  }
  lappend pairs {*}[lrange [lsort -integer -index 0 $near] 0 15]
}
set assigned {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair d leaf branch
  if {[dict exists $assigned $leaf] || [dict get $branches $branch] >= $::tree_fanout} continue
  dict set assigned $leaf $branch
  dict incr branches $branch
}
set moved 0
dict for {leaf parent} $leaves {
  if {[dict exists $assigned $leaf]} {
    set branch [dict get $assigned $leaf]
  } else {
    set branch $parent
  }
  if {$branch ne $parent} {
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [output_net $branch]
    incr moved
  }
}
puts "Moved $moved of [dict size $leaves] register leaf buffers to nearer branches"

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

# Port buffer
# The input's driving cell (sg13g2_buf_4) took 0.26 ns to drive the trunks to the die centre.
# The edits above went through odb, so the estimate is made again before the resizer's own
# edits, which stop at EST-0104 otherwise.
estimate_parasitics -placement
set pin [$block findBTerm clk_core]
insert_buffer -net clk_core -buffer_cell sg13g2_buf_16 -buffer_name clkbuf_port_clk_core \
  -location [list [expr {[[$pin getBBox] xMin] / 1000.0}] 10.0]

# Fanout
# The builder drives up to 16 branches from the root of a small gated tree. Every net of both
# trees is visited, from the ports down through buffers and clock gates.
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
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] ok x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= $::tree_fanout} continue
  set groups [expr {([llength $loads] + $::tree_fanout - 1) / $::tree_fanout}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set sx 0
    set sy 0
    set pins {}
    set group [lrange $loads $start [expr {$start + $size - 1}]]
    foreach load $group {
      lassign $load x y name
      incr sx $x
      incr sy $y
      lappend pins [get_pins $name]
    }
    set n [llength $group]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
      -buffer_name clkbuf_split_$split -net_name clknet_split_$split \
      -location [list [expr {$sx / $n / 1000.0}] [expr {$sy / $n / 1000.0}]]
    incr split
  }
  puts "[$net getName]: [llength $loads] loads split under $groups buffers"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
estimate_parasitics -placement
