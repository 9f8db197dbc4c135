# Station registers at planned places, and keep-outs over the grid's via stacks, ahead of global
# placement. The scan chains are stitched afterwards, on these places.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set partitions {u_rep0 u_rep1 u_rep2 u_rep3 u_central}
foreach name $partitions {
  set partition_box($name) [box_of $block $name]
}
lassign $partition_box(u_rep0) rep0_x0 rep0_y0 rep0_x1 rep0_y1
lassign $partition_box(u_rep1) rep1_x0 rep1_y0 rep1_x1 rep1_y1
lassign $partition_box(u_rep2) rep2_x0 rep2_y0 rep2_x1 rep2_y1
lassign $partition_box(u_central) central_x0 central_y0 central_x1 central_y1
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set margin [expr {round(0.54 * $dbu)}]

# Via-stack keep-outs
# The M2 to M7 stacks under every M7 strap in the channels leave no M3 track over a cell pin below
# them, and the detailed router left its last shorts on such pins. No cell is placed under a strap,
# nor one site either side of it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set keepouts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      set x0 [expr {[$wire xMin] - $site_width}]
      set x1 [expr {[$wire xMax] + $site_width}]
      # the strap's free runs between the partitions
      set free [list [list $core_y0 $core_y1]]
      foreach name $partitions {
        lassign $partition_box($name) px0 py0 px1 py1
        if {$px1 <= $x0 || $px0 >= $x1} {
          continue
        }
        set cut {}
        foreach run $free {
          lassign $run y0 y1
          if {$py0 > $y0} {
            lappend cut [list $y0 [expr {min($y1, $py0)}]]
          }
          if {$py1 < $y1} {
            lappend cut [list [expr {max($y0, $py1)}] $y1]
          }
        }
        set free $cut
      }
      foreach run $free {
        lassign $run y0 y1
        if {$y1 > $y0} {
          lappend keepouts [list [expr {max($x0, $core_x0)}] $y0 [expr {min($x1, $core_x1)}] $y1]
        }
      }
    }
  }
}
if {![llength $keepouts]} {
  error "no M7 strap found for the via-stack keep-outs"
}

# A tap cell under a keep-out would count as placed outside the rows (DPL-0004), so in the rows
# that hold one the keep-out stops short of it.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set blockages 0
set ::fdb_keepout_boxes {}
foreach keepout $keepouts {
  lassign $keepout x0 y0 x1 y1
  set inside {}
  foreach tap $taps {
    lassign $tap tx0 ty0 tx1 ty1
    if {$tx0 < $x1 && $tx1 > $x0 && $ty0 < $y1 && $ty1 > $y0} {
      lappend inside $tap
    }
  }
  set pieces {}
  set y $y0
  foreach tap [lsort -integer -index 1 $inside] {
    lassign $tap tx0 ty0 tx1 ty1
    if {$ty0 > $y} {
      lappend pieces [list $x0 $y $x1 $ty0]
    }
    if {$tx0 > $x0} {
      lappend pieces [list $x0 $ty0 $tx0 $ty1]
    }
    if {$tx1 < $x1} {
      lappend pieces [list $tx1 $ty0 $x1 $ty1]
    }
    set y [expr {max($y, $ty1)}]
  }
  if {$y < $y1} {
    lappend pieces [list $x0 $y $x1 $y1]
  }
  foreach piece $pieces {
    odb::dbBlockage_create $block {*}$piece
    lappend ::fdb_keepout_boxes $piece
    incr blockages
  }
}
puts "place_stations: [llength $keepouts] via-stack keep-outs in $blockages blockages, [llength $taps] taps"
# Kept on the block, so that the fill stage can take the keep-outs away again (fill_keepouts.tcl)
odb::dbStringProperty_create $block fdb_keepouts $::fdb_keepout_boxes

# Station boxes, inside the channels
set west [list $core_x0 $core_y0 [expr {$rep0_x0 - $margin}] $core_y1]
set east [list [expr {$rep2_x1 + $margin}] $core_y0 $core_x1 $core_y1]
set central_west [list [expr {$rep0_x1 + $margin}] $core_y0 [expr {$central_x0 - $margin}] $core_y1]
set central_east [list [expr {$central_x1 + $margin}] $core_y0 [expr {$rep2_x0 - $margin}] $core_y1]
set south_y1 [expr {min($rep1_y0, $central_y0) - $margin}]
set north_y0 [expr {max($rep0_y1, $central_y1) + $margin}]
set central_middle [expr {($central_x0 + $central_x1) / 2}]
set um [expr {double($dbu)}]

# The result crossing stations of pipes 0 and 1 stand at the north end of the channel west of the
# strip, where the results turn east: over the strip the north channel is about 300 um of clock wire
# from every tap, and a trial put them 270 ps after their target there. The reset synchronizers
# stand in the same corner below the reset pins, so that the ring reset's bounded path to the
# register master's synchronizer does not go round the strip, and the engine's register bus
# stations under its register bus pins. The replicas' register bus stations are left to the placer:
# held at their pins in the middle channels they crowded the learn and update buses there, and
# global routing overflowed at the east middle channel's mouth. The half strap's first register
# stands at its pin and the second beside the east replicas' strap pins.
set west_top [list [lindex $central_west 0] [expr {$central_y1 - round(45 * $um)}] [lindex $central_west 2] $core_y1]
set north_corner [list [lindex $central_west 0] [expr {$north_y0 - round(6 * $um)}] [expr {$central_x0 + round(6 * $um)}] $core_y1]
set east_middle [list [expr {$rep2_x0 + $margin}] [expr {$rep1_y1 + $margin}] [expr {$rep2_x1 - $margin}] [expr {$rep2_y0 - $margin}]]
set south_bus [list [expr {$central_x0 + round(20 * $um)}] $core_y0 [expr {$central_x1 - round(8 * $um)}] $south_y1]
# Station, its box, and how each register finds its place: by the pin that its data comes from
# (in), by the pin that it drives (out), or spread along the box in bit order (along)
set stations [list \
  {g_pipe.0..u_key_west} $west in \
  {g_pipe.1..u_key_west} $west in \
  {g_pipe.2..u_key_west} $west in \
  {g_pipe.3..u_key_west} $west in \
  {lk_hold} $west out \
  {g_pipe.3..g_east_pipe.u_key_cross_a} \
    [list [expr {$rep1_x1 - round(45 * $um)}] $core_y0 [expr {$central_x0 + round(5 * $um)}] $south_y1] along \
  {g_pipe.2..g_east_pipe.u_key_cross_a} \
    [list [expr {$central_x0 + round(10 * $um)}] $core_y0 [expr {$central_x1 - round(8 * $um)}] $south_y1] along \
  {g_pipe.2..g_east_pipe.u_key_cross_b} $central_east out \
  {g_pipe.3..g_east_pipe.u_key_cross_b} $central_east out \
  {g_pipe.0..g_west_pipe.u_result_cross_a} $central_west in \
  {g_pipe.1..g_west_pipe.u_result_cross_a} $central_west in \
  {g_pipe.0..g_west_pipe.u_result_cross_b} $west_top along \
  {g_pipe.1..g_west_pipe.u_result_cross_b} $west_top along \
  {u_ring_reset_sync} $north_corner along \
  {u_core_reset_sync} $north_corner along \
  {g_bus.4..u_request} $south_bus out \
  {g_bus.4..u_response} $south_bus in \
  {half_west_q} $west in \
  {half_east_q} $east_middle out \
  {g_pipe.0..u_result_east} $east out \
  {g_pipe.1..u_result_east} $east out \
  {g_pipe.2..u_result_east} $east out \
  {g_pipe.3..u_result_east} $east out]

# Free slots in each row: a register every two flop widths leaves room for its QN inverter.
set pitch [expr {round(2.7 * $um)}]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set taken [concat $taken $keepouts]

proc slots_in {block box pitch taken width} {
  lassign $box bx0 by0 bx1 by1
  set near {}
  foreach box $taken {
    lassign $box tx0 ty0 tx1 ty1
    if {$tx0 < $bx1 && $tx1 > $bx0 && $ty0 < $by1 && $ty1 > $by0} {
      lappend near $box
    }
  }
  set slots {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set y [$rbox yMin]
    if {$y < $by0 || [$rbox yMax] > $by1} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$rbox xMin]
    set start [expr {$origin + (max($bx0, $origin) - $origin + $site - 1) / $site * $site}]
    for {set x $start} {$x + $width <= min($bx1, [$rbox xMax])} {incr x $pitch} {
      set clear 1
      foreach box $near {
        lassign $box tx0 ty0 tx1 ty1
        if {$tx0 < $x + $width && $tx1 > $x && $ty0 < [$rbox yMax] && $ty1 > $y} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend slots [list $x $y [$row getOrient]]
      }
    }
  }
  return $slots
}

# Place of the fixed pin on a net: a port or a partition pin
proc fixed_pin {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return {}
}

# Follow a register's data back to its source pin, or its output forward to the pin that it drives,
# through up to three single-input cells
proc traced_pin {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {($direction eq "in" && [$mterm getName] eq "D") || ($direction eq "out" && [$iterm isOutputSignal])} {
      lappend nets [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      set pin [fixed_pin $net]
      if {[llength $pin]} {
        return $pin
      }
      foreach iterm [$net getITerms] {
        set cell [$iterm getInst]
        if {$cell eq $inst || [[$cell getMaster] isBlock]} {
          continue
        }
        set inputs [lsearch -all -inline -exact [lmap term [$cell getITerms] {
          expr {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term isInputSignal] ? "input" : ""}}] input]
        if {[llength $inputs] != 1} {
          continue
        }
        if {$direction eq "in" && [$iterm isOutputSignal]} {
          foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        } elseif {$direction eq "out" && [$iterm isInputSignal]} {
          foreach term [$cell getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend next [$term getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return {}
}

proc bit_of {name} {
  if {[regexp {payload_q\[(\d+)\]} $name -> bit]} {
    return $bit
  }
  if {[regexp {control_q} $name]} {
    return 1000
  }
  return 500
}

set flop_width [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth]
set placed 0
foreach {pattern box rule} $stations {
  set flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp "^(?:${pattern})\[.\$\]" $name] && [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend flops [list $inst $name]
    }
  }
  if {![llength $flops]} {
    error "place_stations: no registers match $pattern"
  }
  lassign $box bx0 by0 bx1 by1

  # each register's target
  set targets {}
  set missing 0
  if {$rule eq "along"} {
    set flops [lsort -command {apply {{a b} {expr {[bit_of [lindex $a 1]] - [bit_of [lindex $b 1]]}}}} $flops]
    set count [llength $flops]
    set index 0
    foreach entry $flops {
      set x [expr {$bx0 + ($bx1 - $bx0) * ($index + 0.5) / $count}]
      lappend targets [list [lindex $entry 0] $x [expr {($by0 + $by1) / 2}]]
      incr index
    }
  } else {
    # the point of the box nearest the pin
    set pins {}
    foreach entry $flops {
      set pin [traced_pin [lindex $entry 0] $rule]
      if {[llength $pin]} {
        lassign $pin px py
        set px [expr {min(max($px, $bx0), $bx1)}]
        set py [expr {min(max($py, $by0), $by1)}]
        lappend pins [list $px $py]
        lappend targets [list [lindex $entry 0] $px $py]
      } else {
        lappend targets [list [lindex $entry 0] "" ""]
      }
    }
    if {![llength $pins]} {
      error "place_stations: no register of $pattern reaches a fixed pin ($rule)"
    }
    # registers without a pin of their own (reset and control) go to the middle of their station
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set sum_x [expr {$sum_x + [lindex $pin 0]}]
      set sum_y [expr {$sum_y + [lindex $pin 1]}]
    }
    set mean_x [expr {$sum_x / [llength $pins]}]
    set mean_y [expr {$sum_y / [llength $pins]}]
    set fixed {}
    foreach target $targets {
      lassign $target inst x y
      if {$y eq ""} {
        set x $mean_x
        set y $mean_y
        incr missing
      }
      lappend fixed [list $inst $x $y]
    }
    set targets [lsort -real -index 2 $fixed]
  }

  # nearest free slot
  set slots [slots_in $block $box $pitch $taken $flop_width]
  if {[llength $slots] < [llength $targets]} {
    error "place_stations: $pattern needs [llength $targets] slots, its box has [llength $slots]"
  }
  set total 0.0
  foreach target $targets {
    lassign $target inst tx ty
    set best -1
    set best_distance 0
    set index 0
    foreach slot $slots {
      lassign $slot sx sy
      set distance [expr {abs($sx - $tx) + abs($sy - $ty)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $slots $best] sx sy orient
    set slots [lreplace $slots $best $best]
    $inst setOrient $orient
    $inst setLocation $sx $sy
    $inst setPlacementStatus FIRM
    lappend taken [list $sx $sy [expr {$sx + $flop_width}] [expr {$sy + 1}]]
    set total [expr {$total + $best_distance}]
    incr placed
  }
  puts [format "place_stations: %-40s %3d registers (%s, %d without a pin), mean %.1f um from target" \
    $pattern [llength $targets] $rule $missing [expr {$total / [llength $targets] / $um}]]
}
puts "place_stations: $placed registers held"

# The lk_hold port register gets a data gate of its own. Synthesis gives it and the register bus
# master's copy (lk_hold_q) one OR gate for the core reset, and the placer put that gate beside the
# master's copy, east of the strip. In make signoff at ae4f8f5 the port's data then went from the
# engine's south pin up to that gate, down into the south channel, west along it and up again to the
# west edge: six top cells and 498 ps, and the top's one setup miss (-4.6 ps at SS after the timing
# ECO), against 423 ps for the top's part of the link. A copy of the gate stands beside the port
# register, so that the slot output runs along the south and west channels alone. The copy is the
# same cell on the same inputs, so the netlist stays equivalent to the RTL.
proc own_data_gate {block reg_name box pitch taken} {
  set reg [$block findInst $reg_name]
  if {$reg eq "NULL"} {
    error "place_stations: no register $reg_name"
  }
  set d [$reg findITerm D]
  set net [$d getNet]
  set driver ""
  set others [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {$iterm ne $d} {
      incr others
    }
  }
  if {$driver eq ""} {
    error "place_stations: $reg_name/D has no driving cell"
  }
  set gate [$driver getInst]
  set master [$gate getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    error "place_stations: $reg_name/D is driven by [$gate getName] ([$master getName]), not a gate"
  }
  if {$others == 0} {
    puts "place_stations: $reg_name/D has a gate of its own ([$gate getName])"
    return
  }
  set copy [odb::dbInst_create $block $master ${reg_name}_data_gate]
  foreach iterm [$gate getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set own [odb::dbNet_create $block ${reg_name}_data]
  [$copy findITerm [[$driver getMTerm] getName]] connect $own
  $d disconnect
  $d connect $own
  # the nearest free slot to the register
  set rbox [$reg getBBox]
  set reach [expr {5 * [$block getDbUnitsPerMicron]}]
  lassign $box bx0 by0 bx1 by1
  set box [list [expr {max($bx0, [$rbox xMin] - $reach)}] [expr {max($by0, [$rbox yMin] - $reach)}] \
    [expr {min($bx1, [$rbox xMax] + $reach)}] [expr {min($by1, [$rbox yMax] + $reach)}]]
  set slots [slots_in $block $box [[[lindex [$block getRows] 0] getSite] getWidth] $taken [$master getWidth]]
  set best ""
  foreach slot $slots {
    lassign $slot sx sy orient
    set distance [expr {abs($sx - [$rbox xMax]) + abs($sy - [$rbox yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $sx $sy $orient]
    }
  }
  if {$best eq ""} {
    error "place_stations: no free slot for the data gate of $reg_name"
  }
  lassign $best distance sx sy orient
  $copy setOrient $orient
  $copy setLocation $sx $sy
  $copy setPlacementStatus FIRM
  puts [format "place_stations: %s gets its own data gate %s (%s, was %s with %d other loads), %.1f um from it" \
    $reg_name [$copy getName] [$master getName] [$gate getName] $others [expr {$distance / double([$block getDbUnitsPerMicron])}]]
  return [list [$copy getBBox]]
}
set lk_hold_gate [own_data_gate $block {lk_hold$_DFF_P_} $west $pitch $taken]
foreach box $lk_hold_gate {
  lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
global_connect

# The chains snake up and down the die's columns in turn (eight, the strip in two), so that no
# link crosses a partition sideways: in rows across the whole die one link ran 420 um from the
# west key station to the east result station.
set ::fdb_scan_columns [list $rep0_x0 $rep0_x1 $central_x0 $central_middle $central_x1 $rep2_x0 $rep2_x1]
source $::env(FDB_ROOT)/flow/common/scan_stitch.tcl
