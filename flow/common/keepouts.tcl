# Keep-outs at the SRAM pin faces

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set depth [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# Each SRAM brings 100 to 140 pins out of one 42 um edge on M4, so the placer is kept off the strip
# where those wires turn up to M5 and M6.
set count 0
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x0 [$box xMax]
    set x1 [expr {$x0 + $depth}]
  } else {
    set x1 [$box xMin]
    set x0 [expr {$x1 - $depth}]
  }
  set y0 [$box yMin]
  set y1 [$box yMax]

  # a channel narrower than 14 um keeps no rows
  set reach [expr {round(14.0 * $dbu)}]
  set near_x0 [expr {[$inst getOrient] eq "MY" ? $x0 : $x1 - $reach}]
  set near_x1 [expr {[$inst getOrient] eq "MY" ? $x0 + $reach : $x1}]
  set blocked 0
  foreach other $macros {
    if {$other ne $inst && [overlaps [$other getBBox] $near_x0 $y0 $near_x1 $y1]} {
      set blocked 1
    }
  }
  if {$blocked || $x0 < [$core xMin] || $x1 > [$core xMax]} {
    continue
  }
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setSoft
  incr count
}
puts "Keep-outs: $count soft blockages of $::env(KEEPOUT_UM) um at SRAM pin faces."
