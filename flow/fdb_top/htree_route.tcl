# The H-tree's nets and their layers (Tomball-FDB top specification, Clock tree)
#
# The H-tree runs from the clk port to the partitions' clock pins on FDB_HTREE_LAYERS (M6-M7: M6 in
# the channels, which run east and west, and M7 up the channels beside the central strip). The
# global router gives every non-leaf clock net one layer range, so the station trees, which must
# cross the strip through the south channel, would share it. The tree is therefore routed on its
# own layers in a global route of its own, its guides are kept, and they replace the guides that
# the flow's global route gives it on the clock layers of the station trees (M4 to M7). A
# non-default rule keeps every other net, the update bus among them, FDB_HTREE_SPACING_UM from the
# tree's wires on its layers. Sourced by flow/fdb_top/global_route.tcl, the global route's post
# hook (flow/fdb_top/global_route_post.tcl) and scripts/htree_layers.tcl.

# The tree's nets: the port's net, then every net that a buffer on it drives (the tree's own, the
# partition delay buffers beside the taps, and any buffer that a later step put on these nets). A
# station root starts a station tree and ends the walk; a partition's clock pin ends it too. Any
# other load on these nets is an error, since the tree would then not be what clock_tree.tcl built.
proc fdb_htree_nets {} {
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "fdb_htree_nets: no clk port net"
  }
  set nets {}
  set queue [list [$port getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[string match station_root_* $name]} {
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        error "fdb_htree_nets: [$net getName] drives $name ([[$inst getMaster] getName]), which is neither a buffer, a partition nor a station root"
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return $nets
}

proc fdb_htree_layer_names {} {
  lassign [split $::env(FDB_HTREE_LAYERS) -] low high
  set tech [[ord::get_db] getTech]
  set names {}
  for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
    lappend names [[$tech findRoutingLayer $level] getName]
  }
  return $names
}

# The non-default rule: the default width, and FDB_HTREE_SPACING_UM on the tree's layers.
proc fdb_htree_rule {} {
  set spacing {}
  foreach layer [fdb_htree_layer_names] {
    lappend spacing $layer $::env(FDB_HTREE_SPACING_UM)
  }
  create_ndr -name fdb_htree -spacing $spacing -width {*1}
  set nets [fdb_htree_nets]
  foreach net $nets {
    assign_ndr -ndr fdb_htree -net [$net getName]
  }
  return [llength $nets]
}

# A guide as a list: layer, via layer, box in database units, connected to a terminal
proc fdb_htree_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
  }
  return $guides
}

# Boxes of a net's terminals, in database units
proc fdb_htree_terminal_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Distance between two boxes (0 where they touch or overlap)
proc fdb_box_gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
  set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
  return [expr {max($dx, $dy)}]
}

# Guides off the tree's layers: only a terminal's via stack may leave them, one global routing cell
# at a terminal (the cell is the median of the shorter sides of the net's guides, and a cell at the
# die's edge may be up to half as large again). Returns the offending guides.
proc fdb_htree_guides_off_layer {net guides} {
  set layers [fdb_htree_layer_names]
  set sides {}
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    lappend sides [expr {min($x1 - $x0, $y1 - $y0)}]
  }
  set sides [lsort -integer $sides]
  set cell [expr {1.5 * [lindex $sides [expr {[llength $sides] / 2}]]}]
  set terminals [fdb_htree_terminal_boxes $net]
  set off {}
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1
    if {$layer in $layers} {
      continue
    }
    set at_terminal 0
    if {max($x1 - $x0, $y1 - $y0) <= $cell} {
      foreach box $terminals {
        if {[fdb_box_gap [list $x0 $y0 $x1 $y1] $box] <= $cell} {
          set at_terminal 1
          break
        }
      }
    }
    if {!$at_terminal} {
      lappend off $guide
    }
  }
  return $off
}

# Prints each net's guides by layer and its guides off the tree's layers; returns their count.
proc fdb_htree_report_guides {label nets guides_of} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set total 0
  foreach net $nets {
    set guides [dict get $guides_of [$net getName]]
    if {![llength $guides]} {
      puts "H-tree guides ($label): [$net getName] has no guides"
      incr total
      continue
    }
    set by_layer {}
    foreach guide $guides {
      lassign $guide layer via x0 y0 x1 y1
      if {![dict exists $by_layer $layer]} {
        dict set by_layer $layer 0.0
      }
      dict set by_layer $layer [expr {[dict get $by_layer $layer] + max($x1 - $x0, $y1 - $y0) / double($dbu)}]
    }
    set off [fdb_htree_guides_off_layer $net $guides]
    incr total [llength $off]
    puts [format "H-tree guides (%s): %-28s %3d guides, %2d off %s; um by layer: %s" $label [$net getName] \
      [llength $guides] [llength $off] $::env(FDB_HTREE_LAYERS) \
      [join [lmap {layer um} $by_layer {format "%s %.1f" $layer $um}] ", "]]
  }
  return $total
}

# The tree's instances, held where they stand while the guides are in use
proc fdb_htree_instances {nets} {
  set insts {}
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend insts [$driver getInst]
    }
  }
  return $insts
}

proc fdb_htree_locations {insts} {
  set locations {}
  foreach inst $insts {
    dict set locations [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $locations
}

# Replaces a net's guides by the given list.
proc fdb_htree_set_guides {net guides} {
  set tech [[ord::get_db] getTech]
  $net clearGuides
  foreach guide $guides {
    lassign $guide layer via x0 y0 x1 y1 term
    set new [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $new setIsConnectedToTerm $term
  }
}

# A net that drives a partition's clock pin counts as a leaf clock net for the global router, which
# routes it on the signal layers whatever the clock range. These nets are a few um long, from a tap
# or a partition delay buffer to the pin beside it, so their guides are drawn here: the box round
# their terminals on each of the tree's layers, and a via stack from each terminal's pin layers up
# to the tree's top layer in the routing cell of that terminal. cell is the routing cell's side,
# and the grid starts at the die's origin, as the global router's does.
proc fdb_htree_local_guides {net cell max_span} {
  set tech [[ord::get_db] getTech]
  set layers [fdb_htree_layer_names]
  set top_level [[$tech findLayer [lindex $layers end]] getRoutingLevel]
  set terminals {}
  foreach iterm [$net getITerms] {
    set pin_layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend pin_layers [$layer getRoutingLevel]
        }
      }
    }
    set box [$iterm getBBox]
    lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lsort -unique -integer $pin_layers]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend terminals [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getRoutingLevel]]
      }
    }
  }
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach terminal $terminals {
    lassign $terminal tx0 ty0 tx1 ty1
    set x0 [expr {min($x0, ($tx0 + $tx1) / 2)}]
    set y0 [expr {min($y0, ($ty0 + $ty1) / 2)}]
    set x1 [expr {max($x1, ($tx0 + $tx1) / 2)}]
    set y1 [expr {max($y1, ($ty0 + $ty1) / 2)}]
  }
  if {$x1 - $x0 > $max_span || $y1 - $y0 > $max_span} {
    error "fdb_htree_local_guides: [$net getName] spans more than [expr {$max_span / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
  }
  set cell [expr {int($cell)}]
  foreach name {x0 y0 x1 y1} {
    set $name [expr {int([set $name])}]
  }
  set gx0 [expr {($x0 / $cell) * $cell}]
  set gy0 [expr {($y0 / $cell) * $cell}]
  set gx1 [expr {($x1 / $cell + 1) * $cell}]
  set gy1 [expr {($y1 / $cell + 1) * $cell}]
  set guides {}
  foreach name $layers {
    lappend guides [list $name $name $gx0 $gy0 $gx1 $gy1 0]
  }
  foreach terminal $terminals {
    lassign $terminal tx0 ty0 tx1 ty1 pin_levels
    if {![llength $pin_levels]} {
      error "fdb_htree_local_guides: a terminal of [$net getName] has no pin on a routing layer"
    }
    set cx [expr {((($tx0 + $tx1) / 2) / $cell) * $cell}]
    set cy [expr {((($ty0 + $ty1) / 2) / $cell) * $cell}]
    for {set level [lindex $pin_levels 0]} {$level <= $top_level} {incr level} {
      set name [[$tech findRoutingLayer $level] getName]
      set via [[$tech findRoutingLayer [expr {min($level + 1, $top_level)}]] getName]
      lappend guides [list $name $via $cx $cy [expr {$cx + $cell}] [expr {$cy + $cell}] [expr {$level in $pin_levels}]]
    }
  }
  return $guides
}
