# Obvious faults in one revision's hand-off views
# usage: tclsh handoff_check.tcl VIEW_DIR

set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set faults 0

proc fault {message} {
  puts "HANDOFF CHECK FAIL $message"
  incr ::faults
}

proc lines_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return [split $text "\n"]
}

if {$argc != 1} {
  puts "usage: tclsh handoff_check.tcl VIEW_DIR"
  exit 2
}
set dir [lindex $argv 0]
set views [list oviedo_tsb.v oviedo_tsb.pins oviedo_tsb.lef oviedo_tsb.func.sdc oviedo_tsb.shift.sdc]
foreach corner $corners {
  lappend views oviedo_tsb_$corner.lib oviedo_tsb_$corner.spef
}
set missing {}
foreach view $views {
  if {![file readable $dir/$view] || ![file size $dir/$view]} {
    fault "no $dir/$view"
    lappend missing $view
  }
}
if {[llength $missing]} {
  puts "handoff check: $faults faults in $dir"
  exit 1
}

# netlist ports, bit by bit
set ports {}
set module 0
set file [open $dir/oviedo_tsb.v]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*module\s+oviedo_tsb\s*\(} $line]} {
    set module 1
    continue
  }
  if {!$module} continue
  if {[regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
    if {$high eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  } elseif {[regexp {^\s*(wire|endmodule|sg13g2_|RM_IHPSG13_)} $line]} {
    break
  }
}
close $file
if {![dict size $ports]} {
  fault "oviedo_tsb.v declares no port of a module oviedo_tsb"
}

# pin order
set sides {}
set supplies {}
foreach line [lines_of $dir/oviedo_tsb.pins] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  if {![regexp {^(west|east|south|north|grid)\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+\S+$} $line -> side name direction layer]} {
    fault "unparsed line in the pin order: $line"
    continue
  }
  if {$side eq "grid"} {
    dict lappend supplies $name $layer
    continue
  }
  if {[dict exists $sides $name]} {
    fault "the pin order lists $name twice"
  }
  dict set sides $name [list $side $layer]
}

# Sides of the floorplan: hits west, stubs east, the rest south, supplies on TopMetal1.
dict for {name place} $sides {
  switch -glob $name {
    hit* { set planned west }
    stub* { set planned east }
    default { set planned south }
  }
  if {[lindex $place 0] ne $planned} {
    fault "the pin order puts $name on the [lindex $place 0] edge, not the $planned edge"
  }
  if {![dict exists $ports $name]} {
    fault "the pin order lists $name, which the netlist does not declare"
  }
}
dict for {name direction} $ports {
  if {![dict exists $sides $name]} {
    fault "the netlist port $name is not in the pin order"
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $supplies $supply]} {
    fault "the pin order has no supply pin $supply"
  } elseif {[lsort -unique [dict get $supplies $supply]] ne "TopMetal1"} {
    fault "the supply pin $supply is not on TopMetal1 alone"
  }
}

# LEF abstract against the pin order
set width ""
set pin ""
set layer ""
set shapes {}
set uses {}
foreach line [lines_of $dir/oviedo_tsb.lef] {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro] && $macro ne "oviedo_tsb"} {
    fault "the LEF holds macro $macro"
  }
  regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set shapes $pin {}
    continue
  }
  if {$pin eq ""} continue
  regexp {^\s*USE\s+(\S+)\s*;} $line -> use
  if {[info exists use]} {
    dict set uses $pin $use
    unset use
  }
  regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
  if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
    dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
  }
  if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
if {$width eq ""} {
  fault "the LEF has no SIZE"
  set width 0
  set height 0
}
proc on_edge {side box width height} {
  lassign $box layer x1 y1 x2 y2
  switch $side {
    west { return [expr {abs($x1) < 0.001}] }
    east { return [expr {abs($x2 - $width) < 0.001}] }
    south { return [expr {abs($y1) < 0.001}] }
    north { return [expr {abs($y2 - $height) < 0.001}] }
  }
  return 0
}
dict for {name place} $sides {
  lassign $place side layer
  if {![dict exists $shapes $name]} {
    fault "no LEF pin $name"
    continue
  }
  set found 0
  foreach box [dict get $shapes $name] {
    if {[lindex $box 0] eq $layer && [on_edge $side $box $width $height]} {
      set found 1
    }
  }
  if {!$found} {
    fault "LEF pin $name has no $layer shape on the $side edge, where the pin order puts it"
  }
}
dict for {name boxes} $shapes {
  if {![dict exists $sides $name] && ![dict exists $supplies $name]} {
    fault "LEF pin $name is not in the pin order"
  }
}
foreach {supply use} {VDD POWER VSS GROUND} {
  if {![dict exists $shapes $supply]} {
    fault "no LEF pin $supply"
    continue
  }
  if {![dict exists $uses $supply] || [dict get $uses $supply] ne $use} {
    fault "LEF pin $supply is not USE $use"
  }
  set straps [llength [dict get $shapes $supply]]
  if {[dict exists $supplies $supply] && $straps != [llength [dict get $supplies $supply]]} {
    fault "LEF pin $supply has $straps shapes, the pin order [llength [dict get $supplies $supply]]"
  }
}

# Liberty: the library of each corner, the netlist's ports, and clock-to-output arcs
set arcs {}
foreach corner $corners {
  set path $dir/oviedo_tsb_$corner.lib
  set library ""
  set cell ""
  set pins {}
  set power {}
  set pin ""
  set related ""
  set type ""
  set table ""
  foreach line [lines_of $path] {
    regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> library
    regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell
    regexp {^\s*nom_voltage\s*:\s*([-0-9.]+)} $line -> voltage
    regexp {^\s*nom_temperature\s*:\s*([-0-9.]+)} $line -> temperature
    if {[regexp {^\s*pg_pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
      lappend power $name
      set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
      lappend pins $pin
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set related ""
      set type ""
    }
    regexp {^\s*related_pin\s*:\s*"?([^";\s]+)"?} $line -> related
    regexp {^\s*timing_type\s*:\s*"?([^";\s]+)"?} $line -> type
    regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> table
    if {$table ne "" && [regexp {^\s*values\s*\(\s*"\s*([-0-9.eE+]+)} $line -> first]} {
      if {$pin ne "" && $type in {rising_edge falling_edge}} {
        dict set arcs [list $pin $related $table] $corner $first
      }
      set table ""
    }
  }
  if {$library ne "oviedo_tsb_$corner"} {
    fault "oviedo_tsb_$corner.lib names library $library, not library oviedo_tsb_$corner"
  }
  if {$cell ne "oviedo_tsb"} {
    fault "oviedo_tsb_$corner.lib describes cell $cell, not oviedo_tsb"
  }
  regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $corner -> volts decimals minus degrees
  set expected_voltage $volts.$decimals
  set expected_temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
  if {![info exists voltage] || abs($voltage - $expected_voltage) > 1e-6} {
    fault "oviedo_tsb_$corner.lib is not characterized at $expected_voltage V"
  }
  if {![info exists temperature] || abs($temperature - $expected_temperature) > 1e-6} {
    fault "oviedo_tsb_$corner.lib is not characterized at $expected_temperature C"
  }
  unset -nocomplain voltage temperature
  foreach name [dict keys $ports] {
    if {$name ni $pins} {
      fault "oviedo_tsb_$corner.lib has no pin $name"
    }
  }
  foreach name $pins {
    if {![dict exists $ports $name]} {
      fault "oviedo_tsb_$corner.lib has pin $name, which the netlist does not declare"
    }
  }
  foreach supply {VDD VSS} {
    if {$supply ni $power} {
      fault "oviedo_tsb_$corner.lib has no pg_pin $supply"
    }
  }
}

# Every output but the scan outputs, which the functional mode holds at 0, is launched by a clock.
# Each corner must be faster than the one above it, and the fast one must not carry the slow delays.
set launched {}
dict for {arc values} $arcs {
  lassign $arc name clock table
  dict set launched $name 1
  set missing_corners {}
  foreach corner $corners {
    if {![dict exists $values $corner]} {
      lappend missing_corners $corner
    }
  }
  if {[llength $missing_corners]} {
    fault "the $table arc of $name from $clock is missing at $missing_corners"
    continue
  }
  lassign [lmap corner $corners {dict get $values $corner}] slow typ fast
  if {!($slow > $typ && $typ > $fast && $fast <= 0.75 * $slow)} {
    fault "clock-to-output of $name from $clock ($table): slow $slow, typ $typ, fast $fast ns, where each corner must be\
      faster than the one before and the fast one at most 0.75 of the slow one"
  }
}
dict for {name direction} $ports {
  if {$direction eq "output" && ![string match scan_out* $name] && ![dict exists $launched $name]} {
    fault "the output $name has no clock-to-output arc"
  }
}

# SPEF: each file names its own corner, and the capacitance unit falls from slow to fast
set units {}
set sizes {}
foreach corner $corners {
  set named ""
  set design ""
  set count 0
  set file [open $dir/oviedo_tsb_$corner.spef]
  while {[gets $file line] >= 0 && [incr count] <= 40} {
    regexp {^//\s*corner\s+(\S+?):?\s} $line -> named
    regexp {^\*DESIGN\s+"([^"]+)"} $line -> design
    regexp {^\*C_UNIT\s+([0-9.]+)\s+PF} $line -> unit
  }
  close $file
  if {$design ne "oviedo_tsb"} {
    fault "oviedo_tsb_$corner.spef is not of the design oviedo_tsb"
  }
  if {$named eq ""} {
    fault "oviedo_tsb_$corner.spef names no corner"
  } elseif {$named ne $corner} {
    fault "oviedo_tsb_$corner.spef names the corner $named"
  }
  if {![info exists unit]} {
    fault "oviedo_tsb_$corner.spef has no *C_UNIT in picofarads"
    set unit 0
  }
  lappend units $unit
  lappend sizes [file size $dir/oviedo_tsb_$corner.spef]
  unset unit
}
lassign $units slow typ fast
if {!($slow > $typ && $typ > $fast)} {
  fault "the SPEF capacitance units (slow $slow, typ $typ, fast $fast pF) do not fall from slow to fast"
}
if {[tcl::mathfunc::max {*}$sizes] > 1.01 * [tcl::mathfunc::min {*}$sizes]} {
  fault "the SPEF files differ in size by over 1% ($sizes bytes), so they are not of one extraction"
}

# SDC of each mode: its clocks, its case analysis and budgets on the propagated tree
foreach {mode core bus scan} {func 7.1300 25.0000 0 shift 50.0000 50.0000 1} {
  set text [join [lines_of $dir/oviedo_tsb.$mode.sdc] "\n"]
  foreach {clock period} [list clk_core $core hclk $bus] {
    if {![regexp "create_clock -name $clock -period $period " $text]} {
      fault "oviedo_tsb.$mode.sdc has no clock $clock of $period ns"
    }
  }
  if {![regexp "set_case_analysis $scan \\\[get_ports \\{scan_en\\}\\\]" $text]} {
    fault "oviedo_tsb.$mode.sdc does not hold scan_en at $scan"
  }
  if {![regexp {set_propagated_clock} $text]} {
    fault "oviedo_tsb.$mode.sdc has no propagated clock"
  }
  if {![regexp {set_input_delay [^\n]*-reference_pin} $text]} {
    fault "oviedo_tsb.$mode.sdc has no input budget on a register's clock pin"
  }
}

# The abstract and the models read back in OpenROAD without a warning
if {[auto_execok openroad] eq ""} {
  fault "openroad not found for the read-back"
} else {
  set ::env(HANDOFF_DIR) $dir
  set readback [file join [file dirname [info script]] handoff_readback.tcl]
  set status [catch {exec openroad -no_init -exit -no_splash $readback 2>@1} output]
  foreach line [split $output "\n"] {
    if {[regexp {WARNING|ERROR|^FAIL|^Error} $line]} {
      fault "read back: $line"
    }
  }
  if {$status && ![regexp {WARNING|ERROR|FAIL|Error} $output]} {
    fault "read back: openroad stopped ($output)"
  }
}

if {$faults} {
  puts "handoff check: $faults faults in $dir"
  exit 1
}
puts "handoff check: clean, $dir ([dict size $ports] port bits, [dict size $arcs] clock-to-output tables at\
  [llength $corners] corners)"
