# Instance outlines of a placed database for flow/picture.py (FDB_DB, FDB_BOXES). With
# FDB_PARTITION_DBS (pairs of master and database) the top's picture also shows the SRAMs inside
# its partitions, and the H-tree's nets as straight runs between their buffers.

read_db $env(FDB_DB)
set block [ord::get_db_block]
set file [open $env(FDB_BOXES) w]
set die [$block getDieArea]
puts $file "dbu [$block getDbUnitsPerMicron]"
puts $file "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$inst getRegion] ne "NULL"} {
    set kind fenced
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[$inst getPlacementStatus] eq "FIRM"} {
    set kind station
  } elseif {[llength [lmap iterm [$inst getITerms] {
      expr {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? 1 : [continue]}}]]} {
    set kind clock
  } else {
    set kind cell
  }
  set box [$inst getBBox]
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file "keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# SRAMs inside the partitions, by each partition instance's place and orientation
if {[info exists env(FDB_PARTITION_DBS)]} {
  foreach {master_name path} $env(FDB_PARTITION_DBS) {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $path
    set partition_block [[$partition_db getChip] getBlock]
    set srams {}
    foreach sram [$partition_block getInsts] {
      if {[[$sram getMaster] isBlock]} {
        set box [$sram getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {![llength $srams]} {
      error "picture.tcl: no SRAM in $path"
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master_name} {
        continue
      }
      set box [$inst getBBox]
      set orient [$inst getOrient]
      foreach sram $srams {
        lassign $sram x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
        } else {
          lassign [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
        } else {
          lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] y0 y1
        }
        puts $file "sram $x0 $y0 $x1 $y1"
      }
    }
  }

  # H-tree nets from driver to each load, turning where the corner is off the partitions
  set half [expr {[$block getDbUnitsPerMicron] / 2}]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  proc inside {x y boxes} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return 1
      }
    }
    return 0
  }
  foreach net [$block getNets] {
    if {![string match clk_htree_* [$net getName]] && ![string match clk_tap_* [$net getName]]} {
      continue
    }
    set points {}
    set driver {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend points [list $x $y]
      }
    }
    lassign $driver dx dy
    foreach point $points {
      lassign $point px py
      if {[inside $px $dy $partitions]} {
        set corner [list $dx $py]
      } else {
        set corner [list $px $dy]
      }
      lassign $corner cx cy
      foreach {x0 y0 x1 y1} [list $dx $dy $cx $cy $cx $cy $px $py] {
        puts $file "htree [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]"
      }
    }
  }
}
# Router markers from a detailed route report (FDB_MARKERS), each drawn 3 um wide to be seen
if {[info exists env(FDB_MARKERS)]} {
  set dbu [$block getDbUnitsPerMicron]
  set markers 0
  set report [open $env(FDB_MARKERS)]
  foreach line [split [read $report] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
      set reach [expr {round(1.5 * $dbu)}]
      puts $file "marker [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]"
      incr markers
    }
  }
  close $report
  if {!$markers} {
    error "picture.tcl: no marker in $env(FDB_MARKERS)"
  }
}
close $file
