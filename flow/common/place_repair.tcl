# Setup repair after detailed placement

# Hold waits for the clock tree. Repaired against ideal clocks it only cost setup slack.

# Port registers and buffers stay where legalization put them, beside their pins, through every
# later repair and legalization.
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[odb::dbBoolProperty_find $inst fdb_port_cell] ne "NULL"} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "Port cells: $fixed fixed beside their pins."

log_cmd estimate_parasitics -placement
repair_timing_helper -setup

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
log_cmd estimate_parasitics -placement
global_connect

report_worst_slack -max
report_tns
