# Port registers and buffers: fixed through repair, free only for legalization

# Repair still resizes a fixed cell, and the legalizer leaves fixed cells where they are, so every
# legalization after a repair frees the port cells and fixes them again after.
proc ::fdb_port_cells {status} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbBoolProperty_find $inst fdb_port_cell] ne "NULL"} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  return $count
}
