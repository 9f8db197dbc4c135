Partition floorplans: SRAM columns at the core edge
===================================================

The first floorplan of fdb_replica placed the SRAM columns from flow/common/macro_place.tcl, with
each column flush with the top and bottom core edges. The CI check on that floorplan failed::

  FAIL: macro: u_way0.u_mem lies outside the core
  FAIL: macro: u_way3.u_mem lies outside the core
  FAIL: macro: u_way4.u_mem lies outside the core
  FAIL: macro: u_way7.u_mem lies outside the core

place_macro moves a macro so that its M4 pins sit on the track grid (0.048 um), and for the top
macros that moved them up by 0.03 um, past the core's top edge at 129.33 um. The script now steps a
macro back inside by whole track pitches after placing it, which keeps the pins on track. A second
place_macro on the same instance stopped with MPL-0041 (it counted the macro as overlapping itself),
so the step moves the instance through odb. In the central engine, a column placed downward then
overlapped its neighbour by the same 0.048 um, so each column now continues from the edge of the
macro placed before it, and columns that sit on the bottom edge are placed upward.

The same check ran clean on the placed replica (``check_floorplan.tcl``)::

  utilization at floorplan: 52.4% (9984 of 19066 um2, core 148.7 x 128.2 um)
  keep-outs: 7 soft blockages
  pins: 388 signal pins, 0 off their planned edge
  scan: chains of 969, 969, 969, 969 flops, 0 of 3876 scan flops on no chain
  check_floorplan: clean

The floorplans are:

================= ======================== =========================
Item              fdb_replica              fdb_central
================= ======================== =========================
Core              148.7 x 128.2 um         81.1 x 268.0 um
SRAM columns      two west (MY), two east  one west (MY), one east
                  (R0), 6 um channel       (R0), split at mid-height
Logic             band of 70 um            spine of 47.6 um
Pins              keys west, results east  learn and update ports at
                  (M6), the rest in 80 um  mid-height west and east
                  mid south (M5)           (M6, 50 um), rest south
Rows and taps     rows under 14 um cut     rows under 14 um cut
================= ======================== =========================

Not checked yet: routability. No global route has been run on either partition.
