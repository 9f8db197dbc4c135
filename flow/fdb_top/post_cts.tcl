# Port budgets follow the built tree: read the constraints again, then repair.
set ::clock_tree_built 1
read_sdc $::env(FDB_TOP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
