# Setup repair after detailed placement

# Hold waits for the clock tree. Repaired against ideal clocks it only cost setup slack.

# Port registers and buffers stay beside their pins from here on.
source $::env(FDB_FLOW)/common/port_cells.tcl
puts "Port cells: [fdb_port_cells FIRM] fixed beside their pins."

log_cmd estimate_parasitics -placement
repair_timing_helper -setup

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
fdb_port_cells PLACED
detailed_placement
fdb_port_cells FIRM
log_cmd estimate_parasitics -placement
global_connect

report_worst_slack -max
report_tns
