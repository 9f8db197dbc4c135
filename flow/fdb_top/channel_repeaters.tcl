# Channel repeaters for the nets that cross the central strip, after detailed placement and ahead
# of repair
#
# The engine's abstract blocks M1 to M6 over its whole strip, and M7 and M9 run north-south, so a
# signal from the west half to the east half must go round the strip through the north or the
# south channel. Placement estimates draw such a net straight across the strip: in the first routed
# pass repair left them unbuffered, the core reset reached the pipe 2 key station through a 533 ps
# wire, and 918 pins broke the slew limit (runs: top, first routed pass). Each crossing net here gets
# a buffer at the far mouth of the channel that it is to take, which drives the loads on the far
# side, and one at the near mouth, which drives the far one along the channel. The estimate of each
# piece then follows the route, and repair sizes and buffers them like any net.
#
# The step runs on legal positions: before detailed placement, global placement had left some
# cells over the strip, whose nets it then missed (a first trial ahead of repair_design: 240 nets,
# and global routing failed with overflow on the ones that it missed).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip [[$block findInst u_central] getBBox]
set channel [expr {$::env(FDB_CHANNEL_UM) * $dbu}]

# Mouths: the middle of each inner column channel, in the middle of the north and south channels
set mouth_x(west) [expr {[$strip xMin] - $channel / 2}]
set mouth_x(east) [expr {[$strip xMax] + $channel / 2}]
set mouth_y(north) [expr {([$strip yMax] + [$die yMax]) / 2}]
set mouth_y(south) [expr {([$die yMin] + [$strip yMin]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set master [[ord::get_db] findMaster $::env(FDB_CHANNEL_BUFFER)]
if {$master eq "NULL"} {
  error "fdb: no master $::env(FDB_CHANNEL_BUFFER)"
}

# Side of a point: west of the strip, east of it, or over it (the north and south channels)
proc strip_side {x} {
  upvar 1 strip strip dbu dbu
  if {$x < [$strip xMin] + $dbu} {
    return west
  }
  if {$x > [$strip xMax] - $dbu} {
    return east
  }
  return over
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc place_buffer {name x y} {
  upvar 1 block block master master
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Collect the crossing nets first, since the buffers add nets.
set crossing {}
set skipped_clock 0
set skipped_port 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
    continue
  }
  set clock 0
  set driver_side ""
  set sides [dict create west {} east {} over {}]
  set ports {west 0 east 0 over 0}
  set ysum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
      break
    }
    lassign [iterm_xy $iterm] x y
    set side [strip_side $x]
    if {[$iterm isOutputSignal]} {
      set driver_side $side
    } else {
      dict lappend sides $side $iterm
    }
    set ysum [expr {$ysum + $y}]
    incr count
  }
  if {$clock} {
    incr skipped_clock
    continue
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set side [strip_side [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$bterm getIoType] eq "INPUT"} {
      set driver_side $side
    } else {
      dict incr ports $side
    }
    set ysum [expr {$ysum + ([$box yMin] + [$box yMax]) / 2}]
    incr count
  }
  if {$driver_side ni {west east}} {
    continue
  }
  set far [expr {$driver_side eq "west" ? "east" : "west"}]
  if {[dict get $ports $far] > 0} {
    incr skipped_port
    continue
  }
  if {[llength [dict get $sides $far]] == 0} {
    continue
  }
  lappend crossing [list $net $driver_side [dict get $sides $far] [expr {$ysum / $count}]]
}

# Each crossing net gets a near buffer at the mouth on its driver's side and a far buffer at the
# other mouth: the piece between them runs straight along the channel, and every other piece stays
# on one side of the strip. With the far buffer alone, repair put long-wire repeaters on the
# driver's piece at the corner of an L that ran across the strip (a trial on the third pass's
# partitions: global routing overflowed, GRT-0116). The buffers of one mouth stand on a 5 x 5 grid
# of 2 um around it, inside the channels; legalizing spreads the rest.
set added 0
foreach item $crossing {
  lassign $item net near loads y
  set far [expr {$near eq "west" ? "east" : "west"}]
  set way [expr {$y > $middle_y ? "north" : "south"}]
  foreach side [list $far $near] {
    set slot [incr used($side,$way)]
    set at_x($side) [expr {$mouth_x($side) + (($slot % 5) - 2) * 2 * $dbu}]
    set at_y($side) [expr {$mouth_y($way) + ((($slot / 5) % 5) - 2) * 2 * $dbu}]
  }
  set far_buffer [place_buffer channel_far_$added $at_x($far) $at_y($far)]
  set far_net [odb::dbNet_create $block channel_far_net_$added]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  [$far_buffer findITerm Y] connect $far_net
  set near_buffer [place_buffer channel_near_$added $at_x($near) $at_y($near)]
  set along_net [odb::dbNet_create $block channel_along_net_$added]
  [$near_buffer findITerm A] connect $net
  [$near_buffer findITerm Y] connect $along_net
  [$far_buffer findITerm A] connect $along_net
  incr added
}
global_connect
puts [format "Channel repeaters: %d crossing nets, %d buffers (%d clock nets and %d nets with far ports left out)" \
  $added [expr {2 * $added}] $skipped_clock $skipped_port]

# Slew and capacitance on the new pieces, then the flow's setup repair after detailed placement
estimate_parasitics -placement
source $::env(FDB_FLOW)/fdb_top/repair_design.tcl
fdb_repair_design
source $::env(FDB_ROOT)/flow/common/place_repair.tcl
