# SRAM columns with their pin edges toward the logic

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set channel $::env(MACRO_CHANNEL_UM)

# macros by master and role
set ways {}
set banks {}
set pointer {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  switch -glob -- "[$master getName] [$inst getName]" {
    "fakeram_256x64 *u_way*" { lappend ways $inst }
    "fakeram_256x64 *u_ovf*" { lappend banks $inst }
    "fakeram7_256x32 *u_ptr*" { lappend pointer $inst }
    default { utl::error FLW 910 "Macro [$inst getName] ([$master getName]) has no place in the plan." }
  }
}
proc by_name {insts} {
  set named {}
  foreach inst $insts {
    lappend named [list [$inst getName] $inst]
  }
  set sorted {}
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend sorted [lindex $pair 1]
  }
  return $sorted
}
set ways [by_name $ways]
set banks [by_name $banks]
if {[llength $ways] != 8 || [llength $banks] != 2 || [llength $pointer] != 1} {
  utl::error FLW 911 "Expected 8 ways, 2 overflow banks and 1 pointer SRAM, found [llength $ways], [llength $banks], [llength $pointer]."
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Places a column, listed from top to bottom, down from its top edge or up from its bottom edge.
# The pin edge is the x where the pins must end up; a west column is mirrored so that its pins are
# on the right. A narrower macro aligns its pins to that edge, except in a column on the core edge
# (flush set), where it stays flush, since a gap under 14 um there would hold rows without taps.
proc place_stack {insts side pin_edge edge direction {gap 0.0} {flush 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {$direction eq "up"} {
    set insts [lreverse $insts]
  }
  set column_width 0.0
  foreach inst $insts {
    set column_width [expr {max($column_width, [lindex [macro_size $inst] 0])}]
  }
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set y [expr {$direction eq "up" ? $edge : $edge - $height}]
    set inset [expr {$flush ? $column_width - $width : 0.0}]
    if {$side eq "west"} {
      set x [expr {$pin_edge - $width - $inset}]
      set orient MY
    } else {
      set x [expr {$pin_edge + $inset}]
      set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus PLACED
    keep_inside $inst
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    if {$direction eq "up"} {
      set edge [expr {[$box yMax] / double($dbu) + $gap}]
    } else {
      set edge [expr {[$box yMin] / double($dbu) - $gap}]
    }
  }
}

# place_macro puts the pins on the M4 tracks, which can push a flush macro a few nm past the
# core edge. Step it back inside by whole track pitches, which keeps the pins on track.
proc keep_inside {inst} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set pitch [expr {round(0.048 * [$block getDbUnitsPerMicron])}]
  for {set step 0} {$step < 4} {incr step} {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$box yMax] > [$core yMax]} {
      $inst setLocation $x [expr {$y - $pitch}]
    } elseif {[$box yMin] < [$core yMin]} {
      $inst setLocation $x [expr {$y + $pitch}]
    } else {
      return
    }
  }
  utl::error FLW 913 "Macro [$inst getName] does not fit inside the core."
}

proc stack_height {insts} {
  set total 0.0
  foreach inst $insts {
    lassign [macro_size $inst] width height
    set total [expr {$total + $height}]
  }
  return $total
}

lassign [macro_size [lindex $ways 0]] wide_w
set height [expr {$core_y1 - $core_y0}]

# Every fakeram pin is on its left edge, so west columns are mirrored (MY) and east ones stay R0.
switch $::env(MACRO_STYLE) {
  band {
    # two columns on each side of the logic band, pointer and overflow banks nearest the compare
    set west_outer [lrange $ways 0 2]
    set west_inner [list [lindex $ways 3] [lindex $banks 0] [lindex $pointer 0]]
    set east_inner [list [lindex $ways 7] [lindex $banks 1]]
    set east_outer [lrange $ways 4 6]

    # Three macros fill a column; any height left over is shared between the two gaps.
    set gap [expr {($height - [stack_height $west_outer]) / 2.0}]
    place_stack $west_outer west [expr {$core_x0 + $wide_w}] $core_y1 down $gap
    place_stack $west_inner west [expr {$core_x0 + 2 * $wide_w + $channel}] $core_y1 down $gap
    place_stack $east_outer east [expr {$core_x1 - $wide_w}] $core_y1 down $gap
    place_stack $east_inner east [expr {$core_x1 - 2 * $wide_w - $channel}] $core_y1 down $gap
  }
  spine {
    # one column on each edge, split at mid-height where the learn and update pins enter
    set west_top [list [lindex $ways 0] [lindex $ways 1] [lindex $banks 0]]
    set west_bottom [list [lindex $pointer 0] [lindex $ways 2] [lindex $ways 3]]
    set east_top [list [lindex $ways 4] [lindex $ways 5] [lindex $banks 1]]
    set east_bottom [list [lindex $ways 6] [lindex $ways 7]]

    set gap [expr {[info exists ::env(MACRO_STACK_GAP_UM)] ? $::env(MACRO_STACK_GAP_UM) : 0.0}]
    place_stack $west_top west [expr {$core_x0 + $wide_w}] $core_y1 down $gap 1
    place_stack $west_bottom west [expr {$core_x0 + $wide_w}] $core_y0 up $gap 1
    place_stack $east_top east [expr {$core_x1 - $wide_w}] $core_y1 down $gap 1
    place_stack $east_bottom east [expr {$core_x1 - $wide_w}] $core_y0 up $gap 1
  }
  default {
    utl::error FLW 912 "Unknown MACRO_STYLE $::env(MACRO_STYLE)."
  }
}

foreach inst [concat $ways $banks $pointer] {
  lassign [$inst getLocation] x y
  puts [format "Macro %-16s %-16s %4s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
