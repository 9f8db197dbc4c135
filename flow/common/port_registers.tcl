# Port registers beside their pins, fixed through global placement

# A port register is the one flop that a port's net reaches through at most one single-output cell
# (the input buffer, or the AND of a synchronous reset; on outputs the inverter after QN). Ports
# that reach many flops (scan_en, test_mode) or a chain's first SI (scan_in) have none.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}]
}

proc single_output {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  return [expr {[llength $outputs] == 1 ? [lindex $outputs 0] : ""}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_register {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set loads [net_loads $net]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1 && $depth == 0} {
      return ""
    }
    set inst [[lindex $loads 0] getInst]
    if {[sequential $inst]} {
      return [expr {[[[lindex $loads 0] getMTerm] getName] eq "D" ? $inst : ""}]
    }
    set output [single_output $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} {
      return ""
    }
    set net [$output getNet]
  }
  return ""
}

proc output_register {net} {
  for {set depth 0} {$depth < 2} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[sequential $inst]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# blocked areas: macros with their keep-out
set margin [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# Each register goes to the first free point inward from its pin. Two rows (or 1.5 um on the west and
# east edges) stay free at the edge for the port buffers.
set registers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [regexp {^scan_(in|out)} [$bterm getName]]} {
    continue
  }
  set register [expr {[$bterm getIoType] eq "INPUT" ? [input_register $net] : [output_register $net]}]
  if {$register eq ""} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found px py
  if {!$found} {
    continue
  }
  set west [expr {$px - [$core xMin]}]
  set east [expr {[$core xMax] - $px}]
  set south [expr {$py - [$core yMin]}]
  set north [expr {[$core yMax] - $py}]
  set nearest [lindex [lsort -real -index 1 [list [list west $west] [list east $east] [list south $south] [list north $north]]] 0 0]
  lappend registers [list $register $nearest $px $py]
}

set free_depth [expr {2 * $row_height}]
set free_side [expr {round(1.5 * $dbu)}]
set placed 0
foreach edge {south north west east} {
  # cursor per lane: rows for the south and north edges, rows along the edge for west and east
  set cursors {}
  set members [lsearch -all -inline -index 1 $registers $edge]
  set along_index [expr {$edge in {south north} ? 2 : 3}]
  foreach entry [lsort -integer -index $along_index $members] {
    lassign $entry inst edge px py
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch $edge {
      south { set x $px; set y [expr {[$core yMin] + $free_depth}] }
      north { set x $px; set y [expr {[$core yMax] - $free_depth - $height}] }
      west  { set x [expr {[$core xMin] + $free_side}]; set y $py }
      east  { set x [expr {[$core xMax] - $free_side - $width}]; set y $py }
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

    # Past a macro and its keep-out, inward or to the side, whichever is nearer: pins along the
    # south edge also run under the macro columns.
    foreach box [concat $blocked $blocked] {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
        switch $edge {
          south { set inward [expr {[$core yMin] + (($y1 - [$core yMin] + $row_height - 1) / $row_height) * $row_height}] }
          north { set inward [expr {$y0 - $height}] }
          west  { set inward $x1 }
          east  { set inward [expr {$x0 - $width}] }
        }
        if {$edge in {south north}} {
          set left [expr {$x0 - $width}]
          set side [expr {$x - $left < $x1 - $x ? $left : $x1}]
          if {abs($side - $x) < abs($inward - $y) && $side >= [$core xMin] && $side + $width <= [$core xMax]} {
            set x $side
          } else {
            set y $inward
          }
        } else {
          set low [expr {$y0 - $height}]
          set side [expr {$y - $low < $y1 - $y ? $low : $y1}]
          if {abs($side - $y) < abs($inward - $x) && $side >= [$core yMin] && $side + $height <= [$core yMax]} {
            set y [expr {[$core yMin] + (($side - [$core yMin]) / $row_height) * $row_height}]
          } else {
            set x $inward
          }
        }
      }
    }

    # lanes fill inward, so that registers of neighbouring pins stack rather than overlap
    if {$edge in {south north}} {
      set best ""
      for {set lane 0} {$lane < 8} {incr lane} {
        set cursor [expr {[dict exists $cursors $lane] ? [dict get $cursors $lane] : -1e12}]
        set at [expr {max($x, $cursor)}]
        set cost [expr {($at - $x) + $lane * $row_height * 2}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $lane $at]
        }
      }
      lassign $best cost lane x
      dict set cursors $lane [expr {$x + $width}]
      set y [expr {$edge eq "south" ? $y + $lane * $row_height : $y - $lane * $row_height}]
    } else {
      set lane [expr {$y / $row_height}]
      set cursor [expr {[dict exists $cursors $lane] ? [dict get $cursors $lane] : 0}]
      set x [expr {$edge eq "west" ? $x + $cursor : $x - $cursor}]
      dict set cursors $lane [expr {$cursor + $width}]
    }

    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus FIRM
    odb::dbBoolProperty_create $inst fdb_port_cell 1
    incr placed
  }
}
puts "Port registers: $placed placed beside their pins and fixed for global placement."
