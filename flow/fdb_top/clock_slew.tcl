# Clock nets whose sinks see more than FDB_CLOCK_SLEW_PS get another buffer

# The tree builder left the leaf buffers of the register bus stations at the channel's end, so their
# leaf nets ran up to 134 um along the channel, and a single-register station hung 100 um from its
# root beside the tap (clock slew up to 195 ps at TT against 60). A net with several sinks is split at
# the median of its sinks along its longer side, and each half gets a buffer of the driver's master
# at its sinks' centre, fed from the driver's input, so the depth stays the same. A net with one sink
# gets a buffer halfway along. The station delay rounds that follow rebalance the trees.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sinks_centre {sinks} {
  set sx 0
  set sy 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]]
}

proc worst_sink_slew {net} {
  set worst 0.0
  foreach iterm [clock_sinks $net] {
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin]} {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc split_clock_net {net driver} {
  set block [ord::get_db_block]
  set sinks [clock_sinks $net]
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set keyed [lsort -integer -index 0 [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]]
  set half [expr {[llength $keyed] / 2}]
  set first [lmap entry [lrange $keyed 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $keyed $half end] {lindex $entry 1}]

  # A net must not share its buffer's name: the written netlist then declares a wire and an
  # instance of one name, which Yosys and Verilator refuse.
  set name clock_split_[incr ::fdb_clock_splits]
  set buffer [odb::dbInst_create $block [$driver getMaster] $name]
  set new_net [odb::dbNet_create $block clk_$name]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $new_net
  }
  $buffer setLocation {*}[sinks_centre $second]
  $buffer setPlacementStatus PLACED
  $driver setLocation {*}[sinks_centre $first]
}

# sourced again after the station delay rounds, so the names count on
if {![info exists ::fdb_clock_splits]} {
  set ::fdb_clock_splits 0
  set ::fdb_clock_repeaters 0
}
set placed 0
for {set round 0} {$round < 4} {incr round} {
  # the buffers of the last round on legal sites before they are measured (fdb_legalize, post_cts.tcl)
  if {$placed} {
    fdb_legalize
  } else {
    estimate_parasitics -placement
  }
  set placed 0
  set fixed 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch] || [worst_sink_slew $net] <= $::env(FDB_CLOCK_SLEW_PS)} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set sinks [clock_sinks $net]
    if {[llength $sinks] > 1 && ![[[$driver findITerm A] getNet] isDoNotTouch]} {
      split_clock_net $net $driver
    } else {
      lassign [$driver getLocation] dx dy
      lassign [sinks_centre $sinks] sx sy
      # by odb, as the splits are: insert_buffer stopped with EST-0104 once the rounds legalize
      set name clock_repeater_$::fdb_clock_repeaters
      set buffer [odb::dbInst_create $block [$driver getMaster] $name]
      set new_net [odb::dbNet_create $block clk_$name]
      $new_net setSigType CLOCK
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $new_net
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $new_net
      $buffer setLocation [expr {($dx + $sx) / 2}] [expr {($dy + $sy) / 2}]
      $buffer setPlacementStatus PLACED
      incr ::fdb_clock_repeaters
    }
    incr fixed
    set placed 1
  }
  puts "Clock slew round $round: $fixed nets over $::env(FDB_CLOCK_SLEW_PS) ps buffered"
  if {!$fixed} {
    break
  }
}
global_connect
if {$placed} {
  fdb_legalize
} else {
  estimate_parasitics -placement
}
puts "Clock slew: $::fdb_clock_splits nets split, $::fdb_clock_repeaters repeaters in all"
