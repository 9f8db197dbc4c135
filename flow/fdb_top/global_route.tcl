# Global routing resources, and repair against a first global route

# The top's signals run in 12 um channels, and a net from the west to the east channels must go
# round the central strip through the north or south channel. With the platform's 25% reduction
# on every layer, one register bus bit found no way round (GRT-0101 for 60 iterations). The top's
# config sets FDB_GRT_ADJUSTMENT (0.10 without the channel repeaters, 0.05 with them).
set_global_routing_layer_adjustment M2-M7 $::env(FDB_GRT_ADJUSTMENT)

# The H-tree routes on FDB_HTREE_LAYERS alone (flow/fdb_top/htree_route.tcl). The global router
# gives every non-leaf clock net one layer range, so a global route of its own with that range
# gives the tree's guides, which the post hook (flow/fdb_top/global_route_post.tcl) puts in place of
# the flow's. The tree's buffers are held (FIRM) so that repair's detailed placement cannot move
# them away from those guides. A non-default rule keeps other nets FDB_HTREE_SPACING_UM from it.
source $::env(FDB_FLOW)/fdb_top/htree_route.tcl
set fdb_htree_net_list [fdb_htree_nets]
puts "H-tree: [fdb_htree_rule] nets under the rule fdb_htree, spacing $::env(FDB_HTREE_SPACING_UM) um on $::env(FDB_HTREE_LAYERS)"
set fdb_htree_inst_list [fdb_htree_instances $fdb_htree_net_list]
foreach inst $fdb_htree_inst_list {
  $inst setPlacementStatus FIRM
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(FDB_HTREE_LAYERS)
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
set ::fdb_htree_saved {}
set fdb_htree_sides {}
foreach net $fdb_htree_net_list {
  set guides [fdb_htree_guides $net]
  dict set ::fdb_htree_saved [$net getName] $guides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    lappend fdb_htree_sides [expr {min($x1 - $x0, $y1 - $y0)}]
  }
}
# The nets into the partitions' clock pins are leaf nets to the router (flow/fdb_top/htree_route.tcl),
# so their guides are drawn, within 20 um.
set fdb_htree_sides [lsort -integer $fdb_htree_sides]
set fdb_htree_cell [lindex $fdb_htree_sides [expr {[llength $fdb_htree_sides] / 2}]]
foreach net $fdb_htree_net_list {
  set name [$net getName]
  if {[llength [fdb_htree_guides_off_layer $net [dict get $::fdb_htree_saved $name]]]} {
    dict set ::fdb_htree_saved $name [fdb_htree_local_guides $net $fdb_htree_cell \
      [expr {20 * [[ord::get_db_block] getDbUnitsPerMicron]}]]
    puts "H-tree: $name routed as a leaf net; guides drawn round its terminals on $::env(FDB_HTREE_LAYERS)"
  }
}
if {[fdb_htree_report_guides "own route" $fdb_htree_net_list $::fdb_htree_saved]} {
  error "H-tree: its own global route left guides off $::env(FDB_HTREE_LAYERS)"
}
set ::fdb_htree_placed [fdb_htree_locations $fdb_htree_inst_list]

# Other clock nets (the station trees and the ring clock's tree) route on MIN_CLK_ROUTING_LAYER and
# above. On M6 and M7 alone, the station trees that cross the central strip through the south
# channel had only M6 there, and global routing overflowed (GRT-0116, third pass).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Placement estimates draw those nets straight across the strip, so repair after the clock tree
# left them unbuffered: in the first pass a scan link from rep3 into the engine took 789 ps of wire
# after global routing. The flow's own repair after global routing reroutes incrementally, which
# stopped on congestion (GRT-0232). So a first global route here gives the parasitics for repair,
# and the flow's global route after this hook routes the repaired design from the start.
if {[info exists ::env(FDB_GRT_REPAIR)] && $::env(FDB_GRT_REPAIR)} {
  # Repair reroutes the nets it changes incrementally; without -allow_congestion that stopped on
  # the detours round the strip (GRT-0232) as in the flow's own repair.
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) -allow_congestion
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
  if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
  source $::env(FDB_FLOW)/fdb_top/repair_design.tcl
  fdb_repair_design
  estimate_parasitics -global_routing
  # Setup only, to a margin (FDB_GRT_SETUP_MARGIN, ps) for the difference between this route and
  # the final one. Hold was repaired after the tree with its own margin; repaired again here at that
  # margin, the key input ports took a third HB4 delay cell each, 117 ps at SS, and missed setup
  # by 22 ps after the final route (trial on the a712444 placement).
  set flow_margin $::env(SETUP_SLACK_MARGIN)
  set ::env(SETUP_SLACK_MARGIN) $::env(FDB_GRT_SETUP_MARGIN)
  repair_timing_helper -setup
  set ::env(SETUP_SLACK_MARGIN) $flow_margin
  set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  detailed_placement
  global_connect
  puts "fdb: repaired against the first global route"
  report_worst_slack -max
  report_worst_slack -min
}
