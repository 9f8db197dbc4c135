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
    detailed_route {*}$arguments
  }
  lassign [fdb_eco_marker_nets $report] markers names
  puts "route_eco: $markers markers after $rounds rounds"
  return $markers
}
