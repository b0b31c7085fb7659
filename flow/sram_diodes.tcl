# SRAM input diodes: each input of an SRAM on a signal or clock net has a diode within the reach of its pin
#
# The router's antenna check sees an SRAM input as its gate area alone, and counts a driver for every
# layer of its net. On the GDS the macro's own wire from the pin to its gates adds up to 41% of the
# ratio of 200 (the LEF's ANTENNAPARTIALMETALAREA of a 2P write input), and a driver counts only for the
# layers whose metal joins it to the gate, so a long net on an SRAM input can break the rule while the
# router's check passes. So every such input gets a diode of its own, in line with its pin just outside
# the pin halo, where the wire that joins them is the crossing of the halo. A tie cell that drives the
# pin alone within the reach serves as its diode, since its output is a diffusion beside the pin.
# Settings: POSTROUTE_SRAM_DIODE (the cell), POSTROUTE_SRAM_DIODE_REACH (um), MACRO_PIN_HALO (um).

# the SRAM inputs that need a diode, as instance and iterm pairs
proc sram_diode_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      lappend pins [list $inst $iterm]
    }
  }
  return $pins
}

proc sram_diode_distance {iterm other} {
  lassign [$iterm getAvgXY] found x y
  lassign [$other getAvgXY] found other_x other_y
  return [ord::dbu_to_microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
}

# what serves the pin as its diode: "diode NAME", "tie NAME" or ""
proc sram_diode_server {iterm} {
  set net [$iterm getNet]
  set reach $::env(POSTROUTE_SRAM_DIODE_REACH)
  set drivers {}
  set loads 0
  foreach other [$net getITerms] {
    set master [[$other getInst] getMaster]
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      if {[sram_diode_distance $iterm $other] <= $reach} {
        return "diode [[$other getInst] getName]"
      }
    } elseif {[$other isOutputSignal]} {
      lappend drivers $other
    } else {
      incr loads
    }
  }
  if {[llength $drivers] == 1 && $loads == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex $drivers 0]
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && \
        [sram_diode_distance $iterm $driver] <= $reach} {
      return "tie [[$driver getInst] getName]"
    }
  }
  return ""
}

# A diode for each pin that has none, in line with the pin outside its halo, left for the placer to
# legalize. Returns the new instances' names.
proc sram_diode_insert {prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(POSTROUTE_SRAM_DIODE)]
  if {$master eq "NULL"} {
    error "no diode cell $::env(POSTROUTE_SRAM_DIODE)"
  }
  set halo [ord::microns_to_dbu $::env(MACRO_PIN_HALO)]
  set row [[lindex [$block getRows] 0] getSite]
  set row_height [$row getHeight]
  # The pins are read before any diode goes in, so that two pins of one net each get their own.
  set bare {}
  foreach pin [sram_diode_pins] {
    if {[sram_diode_server [lindex $pin 1]] eq ""} {
      lappend bare $pin
    }
  }
  set added {}
  foreach pin $bare {
    lassign $pin inst iterm
    set outline [$inst getBBox]
    lassign [$iterm getAvgXY] found x y
    if {$y - [$outline yMin] < [$outline yMax] - $y} {
      set y [expr {[$outline yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$outline yMax] + $halo}]
    }
    set name $prefix[llength $added]
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation [expr {$x - [$master getWidth] / 2}] $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    lappend added $name
  }
  return $added
}

# Every pin served, or an error that names the pins without. Prints the count of each kind and the
# farthest diode.
proc sram_diode_check {stage} {
  set diodes 0
  set ties 0
  set missing {}
  set farthest 0
  foreach pin [sram_diode_pins] {
    lassign $pin inst iterm
    set server [sram_diode_server $iterm]
    set name [$inst getName]/[[$iterm getMTerm] getName]
    switch -- [lindex $server 0] {
      diode {
        incr diodes
        set other [[[ord::get_db_block] findInst [lindex $server 1]] findITerm A]
        set farthest [expr {max($farthest, [sram_diode_distance $iterm $other])}]
      }
      tie { incr ties }
      default { lappend missing $name }
    }
  }
  puts [format "SRAM input diodes, %s: %d inputs with a diode (farthest %.1f um), %d with a tie cell, %d without" \
    $stage $diodes $farthest $ties [llength $missing]]
  foreach name [lrange $missing 0 19] {
    puts "SRAM input without a diode within $::env(POSTROUTE_SRAM_DIODE_REACH) um: $name"
  }
  if {[llength $missing]} {
    error "$stage: [llength $missing] SRAM inputs without a diode"
  }
}
