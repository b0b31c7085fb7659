# SRAM clock pins off the tree

# The tree builder gives SRAMs a macro tree of their own and then pads one tree against the
# other with delay buffers. The pins are taken off here and hung on register leaves after the
# tree is built, in cts_tree.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne "clk_core"} continue
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "Detached [llength $::sram_clock_pins] SRAM clock pins"
