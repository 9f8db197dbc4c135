# Before global routing: the stage repairs and legalizes without a hook between, so the port cells
# go into it free and come out fixed (flow/common/global_route_post.tcl).
source $::env(FDB_FLOW)/common/port_cells.tcl
puts "Port cells: [fdb_port_cells PLACED] free for the stage's legalization."
