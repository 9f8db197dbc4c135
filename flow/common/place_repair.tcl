# Setup repair after detailed placement

# Hold waits for the clock tree. Repaired against ideal clocks it only cost setup slack.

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
