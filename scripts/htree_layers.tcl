# The H-tree's layers and its spacing from the update bus, on the top's routed or global-routed
# database (openroad -no_init -exit; ODB=path, and FDB_HTREE_STAGE=route or grt)
#
# Tomball-FDB requirements, Floorplan: the top clock is an H-tree on M7, with M6 only in the
# channels, from the port to one tap per partition. The top specification (Clock tree) keeps the
# update bus FDB_HTREE_SPACING_UM from the tree on those layers. The nets are those of
# flow/fdb_top/htree_route.tcl: the clk port's net, the tree's buffers' and the partition delay
# buffers' nets, up to the partitions' clock pins and the station roots.
#
# route: every wire of those nets lies on M6 or M7, except for a terminal's via stack and access,
#   within FDB_HTREE_STUB_UM of the terminal; no M6 wire runs over a partition; no update bus wire
#   on M6 or M7 comes nearer a tree wire on its layer than FDB_HTREE_SPACING_UM.
# grt: every global routing guide of those nets lies on M6 or M7, except one routing cell at each
#   terminal (the guides that detailed routing follows, the flow's setting for the tree).
# FDB_HTREE_CHECK_LAYERS replaces "M6-M7" (for the refused case of scripts/timing.mk).
# Prints a line for each net, then "htree_layers: PASS" or "FAIL", and exits 1 on FAIL or on any
# input that cannot be read.

source [file join [file dirname [file normalize [info script]]] run_summary.tcl]

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "htree_layers: FAIL, no readable database in ODB"
  exit 1
}
set stage [setting FDB_HTREE_STAGE route]
if {$stage ni {route grt}} {
  puts "htree_layers: FAIL, FDB_HTREE_STAGE must be route or grt, not $stage"
  exit 1
}
set ::env(FDB_HTREE_LAYERS) [setting FDB_HTREE_CHECK_LAYERS M6-M7]
set spacing_um [setting FDB_HTREE_SPACING_UM 0.096]
set stub_um [setting FDB_HTREE_STUB_UM 2.0]

read_db $::env(ODB)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow fdb_top htree_route.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set layers [fdb_htree_layer_names]
set failed 0
puts "htree_layers: [$block getName], stage $stage, layers $layers, database $::env(ODB)"

if {[catch {set nets [fdb_htree_nets]} message]} {
  puts "htree_layers: FAIL, $message"
  exit 1
}
puts "htree_layers: [llength $nets] nets: [join [lmap net $nets {$net getName}] {, }]"

# Segments of a net's detailed route: layer x0 y0 x1 y1, in database units
proc segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set found {}
  set layer ""
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne "" && $point ne $previous} {
        lappend found [list $layer {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $found
}

# A segment as a rectangle of its layer's width
proc segment_box {segment} {
  lassign $segment layer x0 y0 x1 y1
  set width [[[[ord::get_db] getTech] findLayer $layer] getWidth]
  set half [expr {$width / 2}]
  return [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
    [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
}

proc near_terminal {point terminals limit} {
  lassign $point x y
  foreach box $terminals {
    if {[fdb_box_gap [list $x $y $x $y] $box] <= $limit} {
      return 1
    }
  }
  return 0
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

if {$stage eq "grt"} {
  set guides_of {}
  foreach net $nets {
    dict set guides_of [$net getName] [fdb_htree_guides $net]
  }
  set off [fdb_htree_report_guides "check" $nets $guides_of]
  puts "htree_layers: $off guides off $layers"
  puts "htree_layers: [expr {$off ? "FAIL" : "PASS"}]"
  exit [expr {$off ? 1 : 0}]
}

# Tree wires, by net and layer
set limit [expr {$stub_um * $dbu}]
set tree_boxes {}
set off_count 0
set over_count 0
foreach net $nets {
  set found [segments $net]
  if {![llength $found]} {
    puts "htree_layers: [$net getName] has no detailed route"
    incr failed
    continue
  }
  set terminals [fdb_htree_terminal_boxes $net]
  set by_layer {}
  set off_um 0.0
  set off_here 0
  set over_here 0
  foreach segment $found {
    lassign $segment layer x0 y0 x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    if {![dict exists $by_layer $layer]} {
      dict set by_layer $layer 0.0
    }
    dict set by_layer $layer [expr {[dict get $by_layer $layer] + $length}]
    set stub [expr {[near_terminal [list $x0 $y0] $terminals $limit] && [near_terminal [list $x1 $y1] $terminals $limit]}]
    if {$layer ni $layers} {
      set off_um [expr {$off_um + $length}]
      if {!$stub} {
        incr off_here
        if {$off_here <= 5} {
          puts [format "htree_layers:   %s on %s from (%.3f, %.3f) to (%.3f, %.3f), %.2f um, away from its terminals" \
            [$net getName] $layer [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $length]
        }
      }
      continue
    }
    lappend tree_boxes [list $layer [segment_box $segment] [$net getName]]
    # M6 only in the channels
    if {$layer eq "M6" && !$stub} {
      foreach box $partitions {
        lassign $box px0 py0 px1 py1
        if {max($x0, $x1) > $px0 && min($x0, $x1) < $px1 && max($y0, $y1) > $py0 && min($y0, $y1) < $py1} {
          incr over_here
          puts [format "htree_layers:   %s on M6 over a partition from (%.3f, %.3f) to (%.3f, %.3f)" [$net getName] \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
          break
        }
      }
    }
  }
  incr off_count $off_here
  incr over_count $over_here
  puts [format "htree_layers: %-28s %4d segments; um by layer: %s; %.2f um off %s, %d segments away from its terminals" \
    [$net getName] [llength $found] [join [lmap {layer um} $by_layer {format "%s %.1f" $layer $um}] ", "] \
    $off_um [join $layers /] $off_here]
}
puts "htree_layers: $off_count segments off [join $layers /] away from their terminals, $over_count on M6 over a partition"
if {$off_count || $over_count} {
  incr failed
}

# The update bus: every net with a partition's upd_* pin
set bus {}
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [string match upd_* [[$iterm getMTerm] getName]]} {
      lappend bus $net
      break
    }
  }
}
if {![llength $bus]} {
  puts "htree_layers: FAIL, no update bus net found"
  exit 1
}
set bus_boxes {}
foreach net $bus {
  foreach segment [segments $net] {
    if {[lindex $segment 0] in $layers} {
      lappend bus_boxes [list [lindex $segment 0] [segment_box $segment] [$net getName]]
    }
  }
}
set nearest ""
set nearest_pair ""
set close 0
set required [expr {round($spacing_um * $dbu)}]
foreach tree $tree_boxes {
  lassign $tree layer box name
  foreach wire $bus_boxes {
    if {[lindex $wire 0] ne $layer} {
      continue
    }
    set gap [fdb_box_gap $box [lindex $wire 1]]
    if {$nearest eq "" || $gap < $nearest} {
      set nearest $gap
      set nearest_pair "$name and [lindex $wire 2] on $layer"
    }
    if {$gap < $required} {
      incr close
    }
  }
}
puts [format "htree_layers: update bus: %d nets, %d wires on %s; nearest to the tree %s (%s), required %.3f um; %d pairs nearer" \
  [llength $bus] [llength $bus_boxes] [join $layers /] \
  [expr {$nearest eq "" ? "none on these layers" : [format "%.3f um" [expr {$nearest / double($dbu)}]]}] \
  $nearest_pair $spacing_um $close]
if {$close} {
  incr failed
}

puts "htree_layers: [expr {$failed ? "FAIL" : "PASS"}]"
exit [expr {$failed ? 1 : 0}]
