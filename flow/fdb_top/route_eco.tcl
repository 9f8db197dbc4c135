# Route ECO after detailed routing: the router's last markers sit in the middle channels' pin
# fields, where it stops with a few shorts to the grid's via stacks. Each round takes the signal
# nets that the marker report names, removes their wires, and routes them again from the global
# route's guides; every other net keeps its wires. The rounds stop when the report is empty or after
# a number of rounds. A report that cannot be read, or a net that it names and the database lacks,
# stops the run.
#
# The detailed route stage runs it as its POST_DETAIL_ROUTE_TCL hook (route_eco_stage.tcl).
# flow/fdb_top/route_eco_run.tcl (make -C flow top-route-eco) runs it again on a routed top and
# writes 5_2_route_eco.odb beside it.

proc fdb_eco_marker_nets {report} {
  if {![file exists $report]} {
    error "route_eco.tcl: no marker report $report"
  }
  set file [open $report]
  set nets {}
  set markers 0
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      # split on blanks, not as a Tcl list: the report escapes bus brackets as the database
      # names them, and list parsing would drop those backslashes
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    }
  }
  close $file
  return [list $markers [lsort -unique $nets]]
}

# Markers between a top wire and a partition's edge. The partitions' abstracts obstruct each layer
# over the whole outline, so the router holds a top wire to the wide-metal spacing from it (M4:
# 72 nm from a shape 25 nm wide or more). At a644a68 the last marker was a top wire on M4 61 nm from
# rep2's west edge (net _0821_), and a round that tore the net up and routed it again put it back in
# the same place. Each such marker gets a routing obstruction over its own box, on its own layer,
# for the round: the wire that left the gap too narrow must then end farther out. The list holds
# markers other than shorts that name a signal net and either a partition instance or an
# obstruction, and lie outside every partition but within 0.2 um of one; shorts into a partition
# are left alone, since they sit on its pins.
proc fdb_eco_edge_markers {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getBBox]
    }
  }
  set file [open $report]
  set type ""
  set sources ""
  set markers {}
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
      set sources ""
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                 $line -> x0 y0 x1 y1 layer]} {
      if {[string match "Short*" $type]} {
        continue
      }
      set names [regexp -all -inline {\S+} $sources]
      set signal 0
      set edge 0
      foreach source $names {
        if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}} {
          set signal 1
        } elseif {$source eq "obstruction:"} {
          set edge 1
        } elseif {[regexp {^inst:(.+)$} $source -> name]} {
          set inst [$block findInst $name]
          if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
            set edge 1
          }
        }
      }
      if {!$signal || !$edge} {
        continue
      }
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
      lassign $box bx0 by0 bx1 by1
      set inside 0
      set near 0
      set reach [expr {round(0.2 * $dbu)}]
      foreach partition $partitions {
        set px0 [$partition xMin]
        set py0 [$partition yMin]
        set px1 [$partition xMax]
        set py1 [$partition yMax]
        if {$bx0 < $px1 && $bx1 > $px0 && $by0 < $py1 && $by1 > $py0} {
          set inside 1
        }
        if {$bx0 < $px1 + $reach && $bx1 > $px0 - $reach && $by0 < $py1 + $reach \
              && $by1 > $py0 - $reach} {
          set near 1
        }
      }
      if {$near && !$inside && $bx1 > $bx0 && $by1 > $by0} {
        lappend markers [list $layer {*}$box]
      }
    }
  }
  close $file
  return $markers
}

proc fdb_route_eco {report arguments rounds} {
  set block [ord::get_db_block]
  set before {}
  for {set round 1} {$round <= $rounds} {incr round} {
    lassign [fdb_eco_marker_nets $report] markers names
    puts "route_eco: round $round, $markers markers before it"
    if {$markers == 0} {
      return 0
    }
    # Each round reruns the router over the whole top. At a644a68 a round took 50 minutes and left
    # the one marker on the same net, so a round that changes nothing ends the stage.
    if {[list $markers $names] eq $before} {
      puts "route_eco: the last round left the same markers on the same nets; they stay"
      return $markers
    }
    set before [list $markers $names]
    set torn 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_eco.tcl: net $name of the marker report is not in the database"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr torn
      }
    }
    puts "route_eco: round $round, wires of $torn signal nets removed: [join $names { }]"
    if {$torn == 0} {
      puts "route_eco: no signal net to route again; the markers stay"
      return $markers
    }
    set obstructions {}
    foreach marker [fdb_eco_edge_markers $report] {
      lassign $marker name x0 y0 x1 y1
      set layer [[ord::get_db_tech] findLayer $name]
      if {$layer eq "NULL"} {
        error "route_eco.tcl: layer $name of the marker report is not in the technology"
      }
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      puts "route_eco: round $round, obstruction on $name over the marker at ($x0 $y0) ($x1 $y1) dbu"
    }
    detailed_route {*}$arguments
    # the obstructions held the round's routes off the partitions' edges; the database keeps none
    foreach obstruction $obstructions {
      odb::dbObstruction_destroy $obstruction
    }
  }
  lassign [fdb_eco_marker_nets $report] markers names
  puts "route_eco: $markers markers after $rounds rounds"
  return $markers
}
