# Routing keep-out round each partition on the layers that carry none of its pins
#
# A partition's abstract obstructs M1 to M6 over its whole outline, and the router spaces a top
# wire from that obstruction as from wide metal (72 nm on M4, the spacing table of the platform's
# technology LEF). At a644a68 the detailed route ended on one such marker: an M4 jog of a channel
# net 61 nm west of u_rep2's west edge, which 20 iterations and a route ECO round left in place
# (runs/signoff_a644a68.rst). This ring keeps the top's wires FDB_KEEPOUT_UM off every partition
# edge on FDB_KEEPOUT_LAYERS (no partition pin lies on them: the pins are on M5 and M6), so no top
# wire comes within the wide-metal spacing of a partition. The ring's own boxes carry an effective
# width of the layer's minimum, so that a wire beside the ring is spaced as from a minimum-width
# wire; nothing is drawn there, the ring only holds wires off.
#
# Top standard cells stay outside MACRO_PLACE_HALO (1 um) and the rows end MACRO_ROWS_HALO_X/Y
# (0.54 um) from each partition, so the ring (well under that) covers no cell pin and no rail.

proc fdb_partition_keepout {width_um layer_names} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {round($width_um * $dbu)}]
  set layers {}
  foreach name $layer_names {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "partition_keepout.tcl: no layer $name"
    }
    lappend layers $layer
  }
  set made 0
  set partitions 0
  set ::fdb_keepout_ring {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    incr partitions
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    # west, east, south, north; the corners belong to the south and north boxes
    set ring [list \
      [list [expr {$x0 - $width}] $y0 $x0 $y1] \
      [list $x1 $y0 [expr {$x1 + $width}] $y1] \
      [list [expr {$x0 - $width}] [expr {$y0 - $width}] [expr {$x1 + $width}] $y0] \
      [list [expr {$x0 - $width}] $y1 [expr {$x1 + $width}] [expr {$y1 + $width}]]]
    lappend ::fdb_keepout_ring {*}$ring
    foreach layer $layers {
      foreach side $ring {
        set obstruction [odb::dbObstruction_create $block $layer {*}$side]
        $obstruction setEffectiveWidth [$layer getWidth]
        incr made
      }
    }
  }
  if {$partitions != 5} {
    error "partition_keepout.tcl: expected 5 partitions, found $partitions"
  }
  # No placed standard cell may lie under the ring
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach side $::fdb_keepout_ring {
      lassign $side sx0 sy0 sx1 sy1
      if {[$box xMin] < $sx1 && [$box xMax] > $sx0 && [$box yMin] < $sy1 && [$box yMax] > $sy0} {
        error "partition_keepout.tcl: [$inst getName] lies under the keep-out round a partition"
      }
    }
  }
  puts "partition_keepout: $made boxes, $width_um um on $layer_names round $partitions partitions"
}

fdb_partition_keepout $::env(FDB_KEEPOUT_UM) $::env(FDB_KEEPOUT_LAYERS)
