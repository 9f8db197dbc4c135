# Route ECO on the routed top (make -C flow top-route-eco): FDB_DB, FDB_REPORT (the detailed
# router's marker report), FDB_ECO_REPORT, FDB_ECO_ROUNDS, FDB_ECO_DB

read_db $env(FDB_DB)
source [file join [file dirname [info script]] route_eco.tcl]
# The router rewrites its report on each run: work on a copy, and keep the stage's own.
file copy -force $env(FDB_REPORT) $env(FDB_ECO_REPORT)
# The detailed route stage's arguments (DETAILED_ROUTE_END_ITERATION = 20 in the top's config)
set arguments [list -output_drc $env(FDB_ECO_REPORT) -droute_end_iter 20 -verbose 1 \
  -drc_report_iter_step 5]
set start [clock seconds]
set left [fdb_route_eco $env(FDB_ECO_REPORT) $arguments $env(FDB_ECO_ROUNDS)]
puts "route_eco: $left markers left after [expr {[clock seconds] - $start}] s"
write_db $env(FDB_ECO_DB)
