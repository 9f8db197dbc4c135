# After global placement: the register bus master's gates into the master's box
#
# place_stations.tcl holds the master's registers in the south channel under the strip. Global
# placement draws every net straight, across the strip too, and in a trial with the registers held
# it put the response multiplexer east of the strip, so that the west stations' responses crossed
# the strip twice on their way to the master (-155 ps of setup at placement). A fence for the gates
# made global placement diverge in its region (GPL-0305). So each gate of the master, every gate in
# the fan-in of its registers' data and enable inputs back to registers, ports and partition pins,
# moves from its global place to the nearest point of the box, and detailed placement legalizes.
# The master's ring reset synchronizer stands in the north-west corner (place_stations.tcl), and
# its gates stay free.

set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block fdb_master_box]
if {$property eq "NULL"} {
  error "master_gates.tcl: the block has no fdb_master_box property from place_stations.tcl"
}
lassign [$property getValue] bx0 by0 bx1 by1

proc fanin_gates {registers} {
  set gates [dict create]
  set work {}
  foreach reg $registers {
    foreach iterm [$reg getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] && [$mterm getName] ni {SI SE CLK}
          && [$iterm getNet] ne "NULL"} {
        lappend work [$iterm getNet]
      }
    }
  }
  while {[llength $work]} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {![$iterm isOutputSignal] || [$master isBlock] || [$master isSequential] || [dict exists $gates [$cell getName]]} {
        continue
      }
      dict set gates [$cell getName] $cell
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getSigType] eq "SIGNAL" && [$input getNet] ne "NULL"} {
          lappend work [$input getNet]
        }
      }
    }
  }
  return [dict values $gates]
}

set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_reg_master[.$]} $name] && ![regexp {^u_reg_master.u_ring_rst_sync[.$]} $name]
      && [[$inst getMaster] isSequential]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "master_gates.tcl: no register of u_reg_master"
}
set moved 0
set inside 0
set distance 0.0
foreach gate [fanin_gates $registers] {
  if {[$gate getPlacementStatus] ni {PLACED}} {
    continue
  }
  set box [$gate getBBox]
  set x [$box xMin]
  set y [$box yMin]
  set nx [expr {min(max($x, $bx0), $bx1 - [$box getDX])}]
  set ny [expr {min(max($y, $by0), $by1 - [$box getDY])}]
  if {$nx == $x && $ny == $y} {
    incr inside
    continue
  }
  $gate setLocation $nx $ny
  set distance [expr {$distance + abs($nx - $x) + abs($ny - $y)}]
  incr moved
}
set dbu [$block getDbUnitsPerMicron]
puts [format "master_gates: %d of the register bus master's gates moved into its box (mean %.1f um), %d were in it" \
  $moved [expr {$moved ? $distance / $moved / $dbu : 0.0}] $inside]
