# Floorplan and scan targets, held against the databases and the run's settings

set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

source $env(FDB_VARS)

# routing layers: partitions route M1 to M6, supply pins on M6
if {$env(MAX_ROUTING_LAYER) ne "M6"} {
  fail "layers: MAX_ROUTING_LAYER is $env(MAX_ROUTING_LAYER), not M6"
}

# utilization at the floorplan: standard cells, taps and macros over the core
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $env(FDB_FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization at floorplan: %.1f%% (%.0f of %.0f um2, core %.1f x %.1f um)" \
  $utilization $cell_area $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
if {abs($utilization - $env(CORE_UTILIZATION)) > 2.0} {
  fail [format "utilization: %.1f%% at floorplan, target %s%%" $utilization $env(CORE_UTILIZATION)]
}

# placed design
read_db $env(FDB_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# keep-outs at the SRAM pin faces
set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
}
puts "keep-outs: $soft soft blockages"
if {!$soft} {
  fail "keep-outs: none"
}

# macros: pin edge toward the core's middle, flush with a core edge or 14 um clear of it
# (flush: closer than one row, since pins snap the macro to the M4 tracks)
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set want [expr {$centre < $middle ? "MY" : "R0"}]
  if {[$inst getOrient] ne $want} {
    fail "macro: [$inst getName] is [$inst getOrient], its pins face the logic only as $want"
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    set gap [um $gap]
    if {$gap >= 0.27 && $gap < 14.0} {
      fail [format "macro: [$inst getName] stands %.2f um from a core edge" $gap]
    }
  }
}

# pin sides
proc edge_of {box die} {
  set tolerance 10
  if {[$box xMin] - [$die xMin] <= $tolerance} { return WEST }
  if {[$die xMax] - [$box xMax] <= $tolerance} { return EAST }
  if {[$die yMax] - [$box yMax] <= $tolerance} { return NORTH }
  if {[$box yMin] - [$die yMin] <= $tolerance} { return SOUTH }
  return NONE
}
proc side_of {name} {
  foreach edge {WEST EAST NORTH} {
    if {[info exists ::env(PINS_$edge)]} {
      foreach pattern $::env(PINS_$edge) {
        if {$pattern eq $name || [string match $pattern $name]} {
          return $edge
        }
      }
    }
  }
  return SOUTH
}
set wrong 0
set pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set want [side_of [$bterm getName]]
  set have NONE
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set have [edge_of $box $die]
      set layer [[$box getTechLayer] getName]
      if {[string range $layer 1 end] > 6} {
        fail "pins: [$bterm getName] on $layer"
      }
    }
  }
  if {$have ne $want} {
    if {[incr wrong] <= 10} {
      fail "pins: [$bterm getName] on the [string tolower $have] edge, planned [string tolower $want]"
    }
  } elseif {[info exists ::env(PINS_${want}_SPAN_UM)] && $::env(PINS_${want}_SPAN_UM) ne ""} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$want in {WEST EAST}} {
      set offset [expr {abs(([$box yMin] + [$box yMax] - [$die yMin] - [$die yMax]) / 2.0)}]
    } else {
      set offset [expr {abs(([$box xMin] + [$box xMax] - [$die xMin] - [$die xMax]) / 2.0)}]
    }
    if {[um $offset] > $::env(PINS_${want}_SPAN_UM) / 2.0} {
      if {[incr wrong] <= 10} {
        fail [format "pins: %s is %.1f um from the middle of its edge" [$bterm getName] [um $offset]]
      }
    }
  }
}
puts "pins: $pins signal pins, $wrong off their planned edge"

# supply pins on M6
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M6"} {
          fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}

# scan chains: every SDFH on exactly one chain from a scan_in bit to its scan_out bit
proc next_scan_inputs {net} {
  set found {}
  set seen {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB|INV)} $master] && [$iterm isInputSignal]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found port:[$bterm getName]
      }
    }
  }
  return $found
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDFH|ICG)} [$master getName]]} {
    incr plain
  }
}
if {$plain} {
  fail "scan: $plain sequential cells are not scan flops"
}
set lengths {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set length 0
  set hops [next_scan_inputs [$bterm getNet]]
  while {1} {
    if {[llength $hops] != 1} {
      fail "scan: chain $chain forks or ends after $length flops ([llength $hops] next hops)"
      break
    }
    set hop [lindex $hops 0]
    if {[string match port:* $hop]} {
      if {$hop ne "port:scan_out\[$chain\]"} {
        fail "scan: chain $chain ends on [string range $hop 5 end]"
      }
      break
    }
    if {[dict get $flops [$hop getName]]} {
      fail "scan: [$hop getName] is on two chains"
      break
    }
    dict set flops [$hop getName] 1
    incr length
    set hops [next_scan_inputs [[$hop findITerm QN] getNet]]
    set hops [lsearch -all -inline -not -exact $hops $hop]
  }
  lappend lengths $length
}
set unchained 0
dict for {name on} $flops {
  incr unchained [expr {!$on}]
}
puts "scan: chains of [join $lengths {, }] flops, $unchained of [dict size $flops] scan flops on no chain"
if {$unchained} {
  fail "scan: $unchained scan flops on no chain"
}
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan: chain lengths [join $lengths {, }] are not balanced"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: clean"
