# After global routing: port cells fixed again
source $::env(FDB_FLOW)/common/port_cells.tcl
puts "Port cells: [fdb_port_cells FIRM] fixed beside their pins."
