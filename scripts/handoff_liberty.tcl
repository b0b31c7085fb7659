# Liberty timing model of a routed revision at one corner

source scripts/handoff_corner.tcl
foreach name {HANDOFF_SDC HANDOFF_LIB} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
if {![file readable $::env(HANDOFF_SDC)]} {
  stop "no $::env(HANDOFF_SDC)"
}
set file [open $::env(HANDOFF_SDC)]
set constraints [read $file]
close $file
if {[regexp {set_driving_cell} $constraints]} {
  stop "$::env(HANDOFF_SDC) sets a driving cell"
}

# The SDC has no set_driving_cell: the model writer would add the assumed driver's delay to every
# arc, and the top would then count its own driver on top of it.
read_sdc $::env(HANDOFF_SDC)
set library oviedo_tsb_$corner
write_timing_model -library_name $library -cell_name oviedo_tsb $::env(HANDOFF_LIB)
if {![file exists $::env(HANDOFF_LIB)]} {
  stop "no timing model written"
}

# The model lists the supply ports as plain inputs, while the netlist has none. They become pg_pin
# groups at the corner's voltage, so that the model's signal pins are exactly the netlist's ports.
set file [open $::env(HANDOFF_LIB)]
set text [read $file]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
set supplies 0
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern "\n\\s*pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  set group "\n    pg_pin(\"$supply\") {\n      voltage_name : $supply;\n      pg_type : $type;\n    }"
  incr supplies [regsub $pattern $text $group text]
}
if {$supplies != 2 || ![info exists voltage]} {
  stop "$::env(HANDOFF_LIB): supply pins VDD and VSS or nom_voltage not found as written by write_timing_model"
}
regsub {\n(\s*)nom_process} $text "\n  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n\n\\1nom_process" text
set file [open $::env(HANDOFF_LIB) w]
puts -nonewline $file $text
close $file
puts "timing model $library written"
