# Before global placement: scan chains, then the port registers

source $::env(FDB_FLOW)/common/scan_stitch.tcl
source $::env(FDB_FLOW)/common/port_registers.tcl
