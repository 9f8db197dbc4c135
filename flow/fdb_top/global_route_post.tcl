# After the flow's global route: the H-tree's guides from its own route on FDB_HTREE_LAYERS
# (flow/fdb_top/global_route.tcl and flow/fdb_top/htree_route.tcl)

set nets [fdb_htree_nets]
if {[lsort [lmap net $nets {$net getName}]] ne [lsort [dict keys $::fdb_htree_saved]]} {
  error "H-tree: its nets changed after its own global route"
}
set placed [fdb_htree_locations [fdb_htree_instances $nets]]
if {$placed ne $::fdb_htree_placed} {
  error "H-tree: its buffers moved after its own global route"
}
foreach net $nets {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "fdb_htree"} {
    error "H-tree: [$net getName] lost its non-default rule"
  }
}

# The flow's route gives the tree the station trees' clock layers; this count is what the tree
# would have without its own guides.
set flow_guides {}
foreach net $nets {
  dict set flow_guides [$net getName] [fdb_htree_guides $net]
}
set off [fdb_htree_report_guides "flow's route" $nets $flow_guides]
puts "H-tree: the flow's global route left $off guides off $::env(FDB_HTREE_LAYERS); they are replaced"

foreach net $nets {
  fdb_htree_set_guides $net [dict get $::fdb_htree_saved [$net getName]]
}
set now {}
foreach net $nets {
  dict set now [$net getName] [fdb_htree_guides $net]
}
set off [fdb_htree_report_guides "in place" $nets $now]
if {$off} {
  error "H-tree: $off guides off $::env(FDB_HTREE_LAYERS) after the replacement"
}
puts "H-tree: [llength $nets] nets on the guides of their own global route"
