# Scan flops: every register becomes sg13g2_sdfrbp_1, shift-enabled by scan_en

set block [ord::get_db_block]
set scan_master [[ord::get_db] findMaster sg13g2_sdfrbp_1]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Until the chains are stitched by location, each flop shifts from its own Q, so that Q already
# carries the load of one scan input.
set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_dfrbp_1 sg13g2_dfrbp_2}} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $inst rename "${name}_plain"
  set scan [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst

  dict for {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  set output [dict get $connections Q]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_q"]
    [$scan findITerm Q] connect $output
  }
  [$scan findITerm SCD] connect $output
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && [$master getName] ne "sg13g2_slgcp_1"} {
    puts "Register without scan: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  utl::error FLW 942 "$plain registers have no scan master"
}
puts "Scan swap: $swapped registers now sg13g2_sdfrbp_1"
