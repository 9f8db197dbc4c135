# Core outline from the synthesized area

# Scan flops go in first, so that the utilization counts their area.

source $::env(FDB_FLOW)/common/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
# The SRAM columns fix the height, and the width follows from the utilization over cells and
# macros together.
set core_area [expr {100.0 * $area / $::env(CORE_UTILIZATION)}]
set height $::env(CORE_HEIGHT_UM)
set width [expr {$core_area / $height}]
set ::env(CORE_ASPECT_RATIO) [expr {$height / $width}]
puts [format "Floorplan: %.0f um2 of cells and macros, core %.1f x %.1f um at %s%%" \
  $area $width $height $::env(CORE_UTILIZATION)]
