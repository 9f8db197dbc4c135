# Clock tree: wire model and SRAM clock pins

# The platform estimates clock wires at M1-like resistance, while the tree runs on M4 and M5.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own and clock them well ahead of the
# registers. Their clock pins are taken off the net here and joined to the register tree after it is
# built, in cts_post.tcl.
set ::fdb_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  lappend ::fdb_sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "fdb: [llength $::fdb_sram_clock_pins] SRAM clock pins detached before the tree"
