# Top clock: H-tree from the clk port to one tap per partition, station trees from the taps

# The H-tree runs up from the port into the south channel, west and east in that channel, up the
# channels beside the central strip and into the middle channels to the replica pins. The central
# engine's branch goes up the west channel and back down to its pin, so that every branch has
# four buffers and about the same wire length. Waypoints are in um.
#
# A buffer stands at each corner where the tree turns from the south channel into a column channel
# (the mouths), and the tree's nets down to the branch buffers are dont_touch (the tap nets stay
# free for the partitions' delay buffers after the tree). Without them the tree builder's clock-net repair
# put one repeater on the root net in the west channel and drove the east branch from it, a net
# that must go round the strip: the east taps came 139 to 146 ps late after extraction in the first
# routed pass, and on the third pass's partitions global routing could not fit that net (GRT-0116).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [micron $x] [micron $y]]
}

proc add_buffer {name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [[ord::get_db] findMaster $::env(FDB_HTREE_BUFFER)]
  set inst [odb::dbInst_create $block $buffer $name]
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc add_net {name driver} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  return $net
}

set clk_net [[$block findBTerm clk] getNet]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [micron [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# channels from the partitions' outlines
foreach name {u_rep0 u_rep1 u_rep2 u_rep3 u_central} {
  set inst [$block findInst $name]
  set box($name) [$inst getBBox]
  set tap_pin($name) [$inst findITerm clk]
  set pin($name) [pin_xy $tap_pin($name)]
}
set west_channel_x [micron [expr {([$box(u_rep0) xMax] + [$box(u_central) xMin]) / 2}]]
set east_channel_x [micron [expr {([$box(u_central) xMax] + [$box(u_rep2) xMin]) / 2}]]
set middle_y [micron [expr {([$box(u_rep1) yMax] + [$box(u_rep0) yMin]) / 2}]]
set south_y [expr {[micron [$box(u_rep1) yMin]] / 2.0}]

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# root and the west branch set the length that the others match
set root [list $port_x $south_y]
set west [list $west_channel_x $middle_y]
set east [list $east_channel_x $middle_y]
set tap_offset 2.5
foreach name {u_rep0 u_rep1 u_rep2 u_rep3} {
  set side [expr {[lindex $pin($name) 1] > $middle_y ? 1 : -1}]
  set tap_y($name) [expr {$middle_y + $side * $tap_offset}]
}
set west_length [expr {[distance $root $west] + [distance $west [list [lindex $pin(u_rep0) 0] $tap_y(u_rep0)]] \
  + [distance [list [lindex $pin(u_rep0) 0] $tap_y(u_rep0)] $pin(u_rep0)]}]

# Where the east replica pins sit nearer their channel than the west ones, the east taps move east
# along the middle channel until the branch is as long as the west one.
set east_pin_x [lindex $pin(u_rep2) 0]
set east_fixed [expr {[distance $root $east] + 2 * ($tap_offset + 1.0)}]
set east_tap_x [expr {($west_length - $east_fixed + $east_channel_x + $east_pin_x) / 2.0}]
if {$east_tap_x < $east_pin_x} {
  set east_tap_x $east_pin_x
}

# The central branch climbs the west channel to the height that gives the same length.
set central_tap [list [lindex $pin(u_central) 0] [expr {[micron [$box(u_central) yMin]] / 2.0}]]
set central_rest [expr {[distance $central_tap $pin(u_central)] + abs($west_channel_x - [lindex $central_tap 0]) \
  + abs($west_channel_x - [lindex $root 0])}]
set central_y [expr {($west_length - $central_rest + [lindex $root 1] + [lindex $central_tap 1]) / 2.0}]
set central [list $west_channel_x $central_y]

# buffers and nets
set root_buffer [add_buffer htree_root {*}$root]
[$root_buffer findITerm A] connect $clk_net
set root_net [add_net clk_htree_root $root_buffer]
foreach side {west east} {
  set mouth($side) [add_buffer htree_mouth_$side [set ${side}_channel_x] $south_y]
  [$mouth($side) findITerm A] connect $root_net
  set mouth_net($side) [add_net clk_htree_mouth_$side $mouth($side)]
}
set branch(west) [add_buffer htree_west {*}$west]
set branch(east) [add_buffer htree_east {*}$east]
set branch(central) [add_buffer htree_central {*}$central]
set tree_nets [list $root_net $mouth_net(west) $mouth_net(east)]
foreach side {west east central} {
  [$branch($side) findITerm A] connect $mouth_net([expr {$side eq "east" ? "east" : "west"}])
  set branch_net($side) [add_net clk_htree_$side $branch($side)]
  lappend tree_nets $branch_net($side)
}
set feeds [dict create u_rep0 west u_rep1 west u_rep2 east u_rep3 east u_central central]
set tap_xy(u_rep0) [list [lindex $pin(u_rep0) 0] $tap_y(u_rep0)]
set tap_xy(u_rep1) [list [lindex $pin(u_rep1) 0] $tap_y(u_rep1)]
set tap_xy(u_rep2) [list $east_tap_x $tap_y(u_rep2)]
set tap_xy(u_rep3) [list $east_tap_x $tap_y(u_rep3)]
set tap_xy(u_central) $central_tap

# Each tap drives its partition's clk pin. Every station hangs from the nearest tap on its side of
# the central strip through a root buffer of its own beside that tap, so that each station's tree
# is built and balanced by itself. A station next to a partition thus hangs from the tap of the
# partition that it feeds. The engine's tap stands in the south channel under the strip: east of
# the strip it served the pipe 3 key stations too, and their leaf nets, driven from the west, could
# not be routed round the strip (GRT-0116, third pass). One shared tree a tap put station registers
# up to 55 ps from their partition's mean insertion (make signoff at bcf1c36).
foreach name {u_rep0 u_rep1 u_rep2 u_rep3 u_central} {
  set tap($name) [add_buffer htree_tap_$name {*}$tap_xy($name)]
  [$tap($name) findITerm A] connect $branch_net([dict get $feeds $name])
  set tap_net($name) [add_net clk_tap_$name $tap($name)]
  $tap_pin($name) disconnect
  $tap_pin($name) connect $tap_net($name)
  puts [format "H-tree tap %-9s at (%.1f, %.1f), pin at (%.1f, %.1f)" $name {*}$tap_xy($name) {*}$pin($name)]
}
puts [format "H-tree: root (%.1f, %.1f), west (%.1f, %.1f), east (%.1f, %.1f), central (%.1f, %.1f)" \
  {*}$root {*}$west {*}$east {*}$central]
foreach name {u_rep0 u_rep2 u_central} {
  set via [dict get [dict create u_rep0 $west u_rep2 $east u_central $central] $name]
  set length [expr {[distance $root $via] + [distance $via $tap_xy($name)] + [distance $tap_xy($name) $pin($name)]}]
  puts [format "H-tree branch to %-9s %.1f um" $name $length]
}

# stations: the top's own clk sinks by the station or block that holds them, other registers alone
set groups [dict create]
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $root_buffer} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^(g_pipe\[\d\]\.(?:g_\w+_pipe\.)?u_\w+|g_bus\[\d\]\.u_\w+|u_\w+)\.} $name -> group]} {
    set group $name
  }
  dict lappend groups $group $iterm
}

set strip_west [micron [$box(u_central) xMin]]
set strip_east [micron [$box(u_central) xMax]]
set ::fdb_station_nets {}
set ::fdb_station_sinks [dict create]
set index 0
foreach group [lsort [dict keys $groups]] {
  set iterms [dict get $groups $group]
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set xy [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
  if {[lindex $xy 0] > $strip_east} {
    set candidates {u_rep2 u_rep3}
  } elseif {[lindex $xy 0] < $strip_west} {
    set candidates {u_rep0 u_rep1 u_central}
  } else {
    set candidates {u_rep0 u_rep1 u_rep2 u_rep3 u_central}
  }
  set best ""
  set best_distance 1e9
  foreach name $candidates {
    set d [distance $xy $tap_xy($name)]
    if {$d < $best_distance} {
      set best $name
      set best_distance $d
    }
  }
  set station [add_buffer station_root_$index {*}$tap_xy($best)]
  [$station findITerm A] connect $tap_net($best)
  set station_net [add_net clk_station_$index $station]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $station_net
  }
  lappend ::fdb_station_nets [$station_net getName]
  dict set ::fdb_station_sinks $index [list $best $group [lmap iterm $iterms {[$iterm getInst] getName}]]
  puts [format "Station root %2d: %-40s %4d sinks at (%.1f, %.1f), from the %s tap" $index $group \
    [llength $iterms] {*}$xy $best]
  incr index
}
global_connect

# Branch balance by delay
# Matched lengths left the east taps 11 to 15 ps before the west ones after extraction (make
# signoff at bcf1c36), because a wire's delay grows with the square of its length and the west
# branch has the longest single net. The east taps move along the middle channels, and the
# engine's branch buffer along the west channel, until the estimated arrival at each partition pin
# is within 1 ps of the west pins' mean.
set_propagated_clock [get_clocks clk]
proc pin_arrival {names} {
  estimate_parasitics -placement
  set total 0.0
  foreach name $names {
    set total [expr {$total + [get_property [get_pins $name/clk] arrival_max_rise]}]
  }
  return [expr {$total / [llength $names]}]
}
proc move_to {inst axis value} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  if {$axis eq "x"} {
    $inst setLocation [expr {int($value * $dbu)}] $y
  } else {
    $inst setLocation $x [expr {int($value * $dbu)}]
  }
}
# One branch: the position of its movable buffers, by the secant method on the arrival difference
proc balance {label insts axis start low high pins reference} {
  set position $start
  set previous_position ""
  set previous_error ""
  for {set step 0} {$step < 8} {incr step} {
    foreach inst $insts {
      move_to $inst $axis $position
    }
    set error [expr {[pin_arrival $pins] - [pin_arrival $reference]}]
    puts [format "H-tree balance %-7s step %d: %s = %.1f um, %+.1f ps against the west pins" $label $step $axis $position $error]
    if {abs($error) < 1.0} {
      break
    }
    if {$previous_error eq "" || $error == $previous_error} {
      set next [expr {$position + ($error < 0 ? 10.0 : -10.0)}]
    } else {
      set next [expr {$position - $error * ($position - $previous_position) / ($error - $previous_error)}]
    }
    set previous_position $position
    set previous_error $error
    set position [expr {min(max($next, $low), $high)}]
  }
  return $position
}
set east_tap_x [balance east [list $tap(u_rep2) $tap(u_rep3)] x $east_tap_x $east_pin_x \
  [expr {[micron [$box(u_rep2) xMax]] - 5.0}] {u_rep2 u_rep3} {u_rep0 u_rep1}]
set tap_xy(u_rep2) [list $east_tap_x $tap_y(u_rep2)]
set tap_xy(u_rep3) [list $east_tap_x $tap_y(u_rep3)]
set central_y [balance central [list $branch(central)] y $central_y [expr {[lindex $root 1] + 5.0}] \
  [expr {$middle_y - 5.0}] {u_central} {u_rep0 u_rep1}]
# the station roots stay beside their taps
dict for {index station} $::fdb_station_sinks {
  lassign [$tap([lindex $station 0]) getLocation] x y
  [$block findInst station_root_$index] setLocation $x $y
}

foreach net $tree_nets {
  $net setDoNotTouch 1
}
puts "H-tree: [llength $tree_nets] nets set dont_touch"

# The tree builder works below the station roots and on ring_clk only, and leaves the H-tree as it is.
set ring_net [[$block findBTerm ring_clk] getNet]
# A buffer at least every 50 um, placed off the partitions: without it the stations 200 um from
# their tap came 80 to 120 ps after their target, on long unbuffered wires from the station roots.
# No repair of other clock nets: it put wire buffers on the tap nets after the branches had been
# balanced, and the partitions' pins then spread over 20 ps.
set ::env(CTS_ARGS) [list -sink_clustering_enable -buf_list $::env(CTS_BUF_LIST) \
  -distance_between_buffers 50 -obstruction_aware \
  -clk_nets [concat $::fdb_station_nets [list [$ring_net getName]]]]
