# Before global placement: the port registers, then the scan chains

# The chains are stitched by location, so the port registers go to their pins first. Stitched the
# other way round, at make signoff at a712444, each of the engine's east update port registers fed
# the SI pin of its west twin 60 um away, and repair buffered that net at the west end, in the
# middle of the east port's path (-16.3 ps on upd_east_o).
source $::env(FDB_FLOW)/common/port_registers.tcl
source $::env(FDB_FLOW)/common/scan_stitch.tcl
