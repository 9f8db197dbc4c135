# Before the fillers on the routed top: the H-tree's taps balanced (clock_balance.tcl), then the
# timing ECO (flow/common/timing_eco.tcl, as in the partitions), both by threshold-voltage swaps,
# which keep the wires; then the placement keep-outs come out (fill_keepouts.tcl).
#
# The ECO judges paths as sign-off reads the functional mode, with the test pins held at 0 (the
# flow leaves them free, so that repair sees the shift paths' hold). Its sessions of one corner read
# the SDC so, and this session must agree with them on every port path.
set fdb_top_dir [file dirname [info script]]
set ::env(FDB_TEST_PINS_HELD) 1
read_sdc $::env(FDB_SDC_FILE)
source [file join $fdb_top_dir clock_balance.tcl]
source [file join $::env(FDB_FLOW) common timing_eco.tcl]
source [file join $fdb_top_dir fill_keepouts.tcl]
