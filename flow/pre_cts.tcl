# the platform's clock wire (51 ohm/um) is far above M5's, where the trunks run
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off here and hung on
# the register tree by post_cts.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
puts "sram clocks taken off the tree: [llength $::sram_clocks]"
