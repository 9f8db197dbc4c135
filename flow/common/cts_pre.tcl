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

# Lockup latches at the chain ends
# A negative-level latch (DLLx1) between each chain's last flop and its scan_out buffer holds the
# bit through the high phase, so scan_out changes half a period after the edge and the next
# partition's first flop needs no hold delay cells. They go in here rather than at stitching
# because the chain record (flow/scan_chains.tcl) is taken from the placed database and passes
# buffers and inverters only; the shift simulation checks the latches on the final netlist.
set block [ord::get_db_block]
set lockup_master [[ord::get_db] findMaster $::env(FDB_LOCKUP_LATCH)]
set latches 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set buffer ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "fdb: scan_out\[$chain\] has no port buffer"
  }
  set input [$buffer findITerm A]
  set chain_net [$input getNet]

  # the chain's last flop, through any repair buffers, gives the latch its clock
  set clock_net [[$block findBTerm clk] getNet]
  set net $chain_net
  for {set step 0} {$step < 8} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match SDFH* [[$driver getMaster] getName]]} {
      set clock_net [[$driver findITerm CLK] getNet]
      break
    }
    set net [[$driver findITerm A] getNet]
  }

  set latch [odb::dbInst_create $block $lockup_master fdb_lockup_$chain]
  set latched [odb::dbNet_create $block fdb_lockup_${chain}_q]
  $input disconnect
  [$latch findITerm D] connect $chain_net
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm Q] connect $latched
  $input connect $latched
  lassign [$buffer getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  incr latches
}
global_connect
puts "fdb: $latches lockup latches before scan_out"
