# Route ECO at the end of detailed routing: the nets of the router's last markers are routed again
# in rounds (flow/fdb_top/route_eco.tcl), with the stage's own arguments. The stage's marker report
# stays as the router left it, and the rounds write 5_route_eco_drc.rpt beside it.
source [file join $::env(FDB_ROOT) flow fdb_top route_eco.tcl]

set report $::env(REPORTS_DIR)/5_route_drc.rpt
set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
if {![file exists $report]} {
  error "route_eco_stage.tcl: the detailed router wrote no marker report ($report)"
}
file copy -force $report $eco_report
# The stage writes its database only when it ends: the router's own result is kept beside it first,
# so that a round that is stopped does not lose the route.
if {[lindex [fdb_eco_marker_nets $report] 0] > 0} {
  write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb
}

# the stage's arguments, with the ECO's own report
set eco_arguments $::all_args
foreach option {-output_drc -output_maze} {
  set at [lsearch -exact $eco_arguments $option]
  if {$at >= 0} {
    set eco_arguments [lreplace $eco_arguments $at [expr {$at + 1}]]
  }
}
lappend eco_arguments -output_drc $eco_report
set start [clock seconds]
set left [fdb_route_eco $eco_report $eco_arguments $::env(FDB_ECO_ROUNDS)]
puts "route_eco: $left markers left after [expr {[clock seconds] - $start}] s"
