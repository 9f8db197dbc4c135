# After global placement: port buffers beside the pins, and the port cells free for legalization

# The flow's own buffer_ports picks the smallest buffer it finds, which here was HB3xp67, a hold
# delay cell, 293 ps at SS into the top's wire. We buffer with plain buffers instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
buffer_ports -inputs -buffer_cell $::env(FDB_INPUT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(FDB_OUTPUT_BUFFER)

# macros with their keep-out
set margin [expr {round($::env(KEEPOUT_UM) * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

proc port_register {buffer} {
  foreach iterm [$buffer getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst ne $buffer && [odb::dbBoolProperty_find $inst fdb_port_cell] ne "NULL"} {
        return $inst
      }
    }
  }
  return ""
}

# Each new buffer stands at its pin, one row or half a micron inside the core. Where a macro or its
# keep-out covers that spot, the buffer goes beside its port register instead, which was placed past
# the macros: legalized from under a macro, buffers on the east edge landed in the short rows between
# two macro columns and gave the block's worst IR drop.
set buffers 0
set beside 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $before [$inst getName]]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found px py
    set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], $px))}]
    set y [expr {max([$core yMin], min([$core yMax] - $row_height, $py))}]
    set x [expr {$px <= [$core xMin] ? [$core xMin] + $dbu / 2 : $x}]
    set x [expr {$px >= [$core xMax] ? [$core xMax] - $dbu / 2 - [[$inst getMaster] getWidth] : $x}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set covered 0
    foreach box $blocked {
      lassign $box x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
        set covered 1
      }
    }
    set register [expr {$covered ? [port_register $inst] : ""}]
    if {$register ne ""} {
      set x [lindex [$register getLocation] 0]
      set y [lindex [$register getLocation] 1]
      incr beside
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    odb::dbBoolProperty_create $inst fdb_port_cell 1
    incr buffers
  }
}

set released 0
foreach inst [$block getInsts] {
  if {[odb::dbBoolProperty_find $inst fdb_port_cell] ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Port buffers: $buffers placed at their pins or, $beside of them, beside their port registers past a macro ($::env(FDB_INPUT_BUFFER) in, $::env(FDB_OUTPUT_BUFFER) out), $released port registers released for legalization."

source $::env(FDB_FLOW)/common/connect_supplies.tcl
