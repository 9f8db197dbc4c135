# H-tree tap balance on the routed top by threshold-voltage swaps (flow/fdb_top/pre_fill.tcl)
#
# The tree's branches are balanced at the tree step on estimated wires, and its delay buffers go in
# front of the partitions' pins there (post_cts.tcl). Routed on M6 and M7, the wires come out with
# other delays: at SS the engine's pin came 26.8 ps before the replicas' (make signoff at 6ba7b19,
# against the specification's tap spread of 20 ps). Here the routed top is extracted and timed at
# SS in a session of its own (clock_balance_session.tcl). A partition whose clock pin comes more
# than FDB_CLOCK_BALANCE_PS before the latest pin gets the buffers that clock it alone one flavour
# slower, nearest its pin first, one swap at a time; a swap stays only if it brings the pin nearer
# the latest. The swaps keep every footprint and pin shape, so the routed wires stay as they are.
#
# The pins are balanced, not the pins plus the partitions' insertion: read flat on the routed
# partitions, the engine's registers sit 214.5 ps and a replica's 210.4 ps behind their pin at SS
# (scripts/clock_report.tcl on make signoff at 6ba7b19), while their views' insertion figures
# differ by 13.4 ps.

source [file join $::env(FDB_FLOW) common vt_swap.tcl]

set database [file join $::env(OBJECTS_DIR) clock_balance.odb]
set swaps_file [file join $::env(OBJECTS_DIR) clock_balance.swaps]
file delete $swaps_file
write_db $database
set ::env(FDB_CB_DB) $database
set ::env(FDB_CB_SWAPS) $swaps_file
set ::env(FDB_CB_LIBS) $::env(SLOW_LIB_FILES)
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set log [file join $::env(LOG_DIR) clock_balance.log]
exec $openroad -no_init -no_splash -exit -threads $threads \
  [file join [file dirname [info script]] clock_balance_session.tcl] > $log 2>@1
file delete $database
set file [open $log]
foreach line [split [read $file] "\n"] {
  if {[string match "clock_balance:*" $line]} {
    puts $line
  }
}
close $file

# The session ends by writing the file, so a session that stopped early leaves none.
if {![file exists $swaps_file]} {
  error "clock_balance: the session wrote no swaps file, see $log"
}
set block [ord::get_db_block]
set file [open $swaps_file]
set count 0
foreach line [split [string trim [read $file]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    error "clock_balance: $name is not a $from here"
  }
  fdb_vt_check_footprint $from $to
  $inst swapMaster [[ord::get_db] findMaster $to]
  incr count
}
close $file
puts "clock_balance: $count swaps applied"
