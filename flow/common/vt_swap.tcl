# Threshold-voltage flavours of a cell and the check that two of them swap in place
# (flow/common/timing_eco.tcl, flow/fdb_top/clock_balance.tcl)

set ::fdb_vt_flavours {R L SL}

# masters must be exchangeable in place
proc fdb_vt_check_footprint {from to} {
  set db [ord::get_db]
  set old [$db findMaster $from]
  set new [$db findMaster $to]
  if {$old eq "NULL" || $new eq "NULL"} {
    error "timing_eco: no master $from or $to"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    error "timing_eco: $from and $to differ in size, no swap"
  }
  set shapes {}
  foreach master [list $old $new] {
    set pins {}
    foreach mterm [$master getMTerms] {
      set boxes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
    }
    lappend shapes [lsort -index 0 $pins]
  }
  if {[lindex $shapes 0] ne [lindex $shapes 1]} {
    error "timing_eco: $from and $to differ in pins or pin shapes, no swap"
  }
}
