# Pin placement from the placed macros: hits west, stubs east, bus, clocks and scan south

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]

# Ports in RTL order, bus bits ascending.
proc ::ports_named {patterns} {
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[(\d+)\]$} $name -> index
        lappend matched [list $index $name]
      }
    }
    if {![llength $matched]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    foreach entry [lsort -integer -index 0 $matched] {
      lappend found [lindex $entry 1]
    }
  }
  return $found
}

# Spread pins evenly over an edge segment, from low to high coordinate.
proc ::spread_pins {names edge low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set position [expr {$low + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { place_pin -pin_name $name -layer Metal3 -location [list 0 $position] -pin_size {1.0 0.2} -force_to_die_boundary }
      east  { place_pin -pin_name $name -layer Metal3 -location [list [expr {[$die xMax] / double($dbu)}] $position] -pin_size {1.0 0.2} -force_to_die_boundary }
      south { place_pin -pin_name $name -layer Metal2 -location [list $position 0] -pin_size {0.2 1.0} -force_to_die_boundary }
    }
    set position [expr {$position + $step}]
  }
}

# The gap between the pin edges of two facing macros, in microns.
proc ::channel_between {lower upper} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[[$lower getBBox] yMax] / double($dbu)}] [expr {[[$upper getBBox] yMin] / double($dbu)}]]
}

# hit streams at the mouths of the list channels, planes 0 and 1 below, 2 and 3 above
set lists [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
foreach {lower upper} {0 1 2 3} {
  lassign [channel_between [lindex $lists $lower] [lindex $lists $upper]] bottom top
  set middle [expr {($bottom + $top) / 2}]
  spread_pins [ports_named [list hit${lower}_valid hit${lower}_data* hit${lower}_ready]] west [expr {$bottom + 10}] $middle
  spread_pins [ports_named [list hit${upper}_valid hit${upper}_data* hit${upper}_ready]] west $middle [expr {$top - 10}]
}

# stub stream beside the collector, at the middle bank channel
spread_pins [ports_named {stub_valid stub_data* stub_ready}] east [expr {$core_mid_y - 70}] [expr {$core_mid_y + 70}]

# South edge: scan and bus ports below the former, the core clock at the middle of the edge.
set middle_x [expr {$die_width / 2}]
spread_pins [ports_named {scan_in* scan_en test_mode}] south [expr {$middle_x - 700}] [expr {$middle_x - 600}]
spread_pins [ports_named {hresetn hclk hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}] south \
  [expr {$middle_x - 580}] [expr {$middle_x - 60}]
spread_pins [ports_named {clk_core}] south [expr {$middle_x - 2}] [expr {$middle_x + 2}]
spread_pins [ports_named {rst_core_n}] south [expr {$middle_x + 8}] [expr {$middle_x + 12}]
spread_pins [ports_named {scan_out*}] south [expr {$middle_x + 40}] [expr {$middle_x + 120}]
