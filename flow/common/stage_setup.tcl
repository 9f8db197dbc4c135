# Wire parasitics and the mode's own constraints at every stage

# ORFS hands each stage the SDC that write_sdc produced, which has lost every set_timing_derate.
# This file is the one hook inside every load_design (LAYER_PARASITICS_FILE), so it reads the
# mode's own SDC again after the platform's layer RC.

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Once the tree is built, the port budgets count from its mean arrival.
if {[odb::dbBoolProperty_find [ord::get_db_block] fdb_clock_tree_built] ne "NULL"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FDB_SDC_FILE)

# Repair splits nets with more loads than FDB_MAX_FANOUT. This is the flow's own limit: the modes'
# SDC sets none. The engine's second routed pass had one placement buffer driving 95 loads, which
# broke the slew limit at every corner once routed (0.404 ns against 0.32 ns at FF).
if {[info exists ::env(FDB_MAX_FANOUT)]} {
  set_max_fanout $::env(FDB_MAX_FANOUT) [current_design]
}
