# After the tree: station trees to the partitions' insertion, port budgets, repair

set block [ord::get_db_block]

# The tree builder moves the driver of each net that it builds to the centre of its sinks: in the
# first pass the rep2 station root went 66 um into the partition, and legalizing left it 143 um from
# its tap, which put 390 ps of wire on the tap net. Each station root goes back beside its tap; the
# legalization below puts it on a site.
dict for {index station} $::fdb_station_sinks {
  set root [$block findInst station_root_$index]
  lassign [[$block findInst htree_tap_[lindex $station 0]] getLocation] x y
  $root setLocation $x $y
}

# Every clock buffer that this script puts in is legalized before the tree is measured. The repair
# below ends with a detailed placement, and at a712444 that placement moved a station's split
# buffer 63 um out of the full channel where it had been put: the station's registers were then
# clocked up to 46 ps later than repair had seen, and hold on a scan link into them went from
# +25 ps at repair's end to -21.4 ps (the top's post-tree report).
proc fdb_legalize {} {
  detailed_placement
  estimate_parasitics -placement
}

odb::dbBoolProperty_create $block fdb_clock_tree_built 1
set ::clock_tree_built 1
read_sdc $::env(FDB_TOP_SDC)
estimate_parasitics -placement

# A station tree must reach its registers when the partition's own tree reaches the port
# registers behind the tap, within 20 ps. Buffers go in at each station root until the stations'
# mean arrival is within 5 ps of the tap's arrival plus the partition's mean insertion at SS.
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The driver of an odb net (insert_buffer appends a number to the names that it is given, so a new
# buffer is found as the driver of the net that it now drives)
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "fdb: net [$net getName] has no driver"
}

# Takes out a buffer that insert_buffer put in, joining its loads back to its input net.
proc remove_inserted {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

foreach name {u_rep0 u_rep1 u_rep2 u_rep3} {
  set insertion_file($name) $::env(FDB_REPLICA_INSERTION_FILE)
}
set insertion_file(u_central) $::env(FDB_CENTRAL_INSERTION_FILE)

# The partitions' own trees differ in length (extracted mean insertion at SS, from their views: the
# engine's is 24 ps shorter than a replica's at bcf1c36). A partition whose registers would be
# clocked more than 12 ps before the latest partition's gets delay buffers in front of its clock
# pin. That delay counts against the tap spread (20 ps) as well as for the partitions' means
# (15 ps), so a partition is brought within 12 ps and no closer, which leaves both limits some room.
foreach name {u_rep0 u_rep1 u_rep2 u_rep3 u_central} {
  set file [open $insertion_file($name)]
  set inside($name) [lindex [read $file] 0]
  close $file
  set reach($name) [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $inside($name)}]
}
set latest 0.0
foreach name [array names reach] {
  set latest [expr {max($latest, $reach($name))}]
}
# The buffers are the H-tree's (a BUFx4 in front of the engine's pin added 43 ps, too coarse for
# the 12 ps) and stand beside the tap. Then the tap nets become dont_touch, as the H-tree's are: repair
# had put wire buffers on two of them (the tree builder refuses them as dont_touch).
foreach name {u_rep0 u_rep1 u_rep2 u_rep3 u_central} {
  set added 0
  lassign [[$block findInst htree_tap_$name] getLocation] tx ty
  while {$reach($name) < $latest - 12.0 && $added < 12} {
    set pin [get_pins $name/clk]
    insert_buffer -net [get_nets -of_objects $pin] -load_pins $pin -buffer_cell $::env(FDB_HTREE_BUFFER) \
      -location [list [expr {$tx / 1000.0}] [expr {$ty / 1000.0}]] -buffer_name partition_delay_${name}_$added \
      -net_name clk_partition_delay_${name}_$added
    set before $reach($name)
    fdb_legalize
    set reach($name) [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $inside($name)}]
    # A buffer that overshoots by more than the shortfall it closes comes out again.
    if {$reach($name) - $latest > $latest - $before} {
      remove_inserted [net_driver [[[$block findInst $name] findITerm clk] getNet]]
      fdb_legalize
      set reach($name) [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $inside($name)}]
      break
    }
    incr added
  }
  puts [format "Partition %s: clock pin plus insertion %.1f ps against the latest %.1f ps, %d delay buffers" \
    $name $reach($name) $latest $added]
  [$block findNet clk_tap_$name] setDoNotTouch 1
  [[[$block findInst $name] findITerm clk] getNet] setDoNotTouch 1
}

source $::env(FDB_ROOT)/flow/fdb_top/clock_slew.tcl

# Every station below its target takes one delay buffer a round, all stations in the same round,
# with one estimate of the parasitics for the round. A buffer that overshoots by more than the
# shortfall it closes comes out again, and that station is done.
set open {}
dict for {index station} $::fdb_station_sinks {
  lassign $station name group sinks
  set pins {}
  foreach inst_name $sinks {
    # odb keeps the netlist's escapes, which are also the pattern escapes of get_pins
    lappend pins [get_pins $inst_name/CLK]
  }
  set station_pins($index) $pins
  set station_target($index) [expr {[get_property [get_pins $name/clk] arrival_max_rise] + $inside($name)}]
  set station_mean($index) [mean_arrival $pins]
  set station_added($index) 0
  lappend open $index
}
for {set round 0} {$round < 30 && [llength $open]} {incr round} {
  set inserted {}
  foreach index $open {
    if {$station_mean($index) >= $station_target($index) - 5.0} {
      continue
    }
    # Beside the net's driver, which is a repeater near the registers where the slew step put one,
    # or beside the register of a single-register station, so that no long wire follows the chain.
    set station_net [$block findNet clk_station_$index]
    set root [[net_driver $station_net] getLocation]
    set loads [lsearch -all -inline -not [lmap iterm [$station_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
    if {[llength $loads] == 1} {
      set root [lrange [[lindex $loads 0] getAvgXY] 1 2]
    }
    insert_buffer -net [get_nets clk_station_$index] -buffer_cell $::env(FDB_INSERTION_BUFFER) \
      -location [list [expr {[lindex $root 0] / 1000.0}] [expr {[lindex $root 1] / 1000.0}]] \
      -buffer_name station_delay_${index}_$station_added($index) -net_name clk_station_delay_${index}_$station_added($index)
    set station_before($index) $station_mean($index)
    lappend inserted $index
  }
  if {![llength $inserted]} {
    break
  }
  fdb_legalize
  set open {}
  set removed 0
  foreach index $inserted {
    set station_mean($index) [mean_arrival $station_pins($index)]
    if {$station_mean($index) - $station_target($index) > $station_target($index) - $station_before($index)} {
      remove_inserted [net_driver [$block findNet clk_station_$index]]
      incr removed
    } else {
      incr station_added($index)
      lappend open $index
    }
  }
  if {$removed} {
    fdb_legalize
    foreach index $inserted {
      set station_mean($index) [mean_arrival $station_pins($index)]
    }
  }
}
dict for {index station} $::fdb_station_sinks {
  puts [format "Station %2d %-40s on the %-9s tap: %4d registers, mean arrival %.1f ps, target %.1f ps, %d delay buffers" \
    $index [lindex $station 1] [lindex $station 0] [llength $station_pins($index)] $station_mean($index) $station_target($index) \
    $station_added($index)]
}

# what the delay buffers left over the slew limit
source $::env(FDB_ROOT)/flow/fdb_top/clock_slew.tcl

# The repeaters of that pass make some stations late, and the rounds above only add delay. A
# station more than 15 ps after its target (more than half a delay buffer, 23 to 33 ps at SS) gives
# back one of its delay buffers a round, which brings it closer (on the a712444 placement,
# g_bus[1].u_response came 24 ps and g_pipe[1].u_key_west 22 ps after their targets, against 20 ps
# for a station).
dict for {index station} $::fdb_station_sinks {
  set station_mean($index) [mean_arrival $station_pins($index)]
}
for {set round 0} {$round < 4} {incr round} {
  set removed {}
  dict for {index station} $::fdb_station_sinks {
    if {$station_mean($index) - $station_target($index) <= 15.0 || $station_added($index) == 0} {
      continue
    }
    set chain [lsort [lmap inst [$block getInsts] {
      expr {[string match station_delay_${index}_* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    if {![llength $chain]} {
      continue
    }
    remove_inserted [$block findInst [lindex $chain end]]
    set station_before($index) $station_mean($index)
    lappend removed $index
  }
  if {![llength $removed]} {
    break
  }
  estimate_parasitics -placement
  foreach index $removed {
    set station_mean($index) [mean_arrival $station_pins($index)]
    incr station_added($index) -1
    puts [format "Station %2d gave back a delay buffer: mean arrival %.1f ps, was %.1f ps, target %.1f ps" \
      $index $station_mean($index) $station_before($index) $station_target($index)]
  }
}
dict for {index station} $::fdb_station_sinks {
  puts [format "Station %2d %-40s mean arrival %.1f ps against %.1f ps (%+.1f), %d delay buffers" $index \
    [lindex $station 1] $station_mean($index) $station_target($index) \
    [expr {$station_mean($index) - $station_target($index)}] $station_added($index)]
}

# The clock buffers stay where the tree was measured: FIRM through repair's placement, so that the
# hold buffers go round them.
set firm 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr firm
    }
  }
}
puts "fdb: $firm clock buffers FIRM through repair"

# Repair against the built tree, with two hold margins. The top's margin (HOLD_SLACK_MARGIN) is for
# the clock estimate between different clock nets: at 00a18e2 the routed stations' clocks came up
# to 45 ps from their estimate, and in make signoff at ae4f8f5 a scan link between two stations
# kept 3.6 ps at FF with no delay cell. A scan link whose two registers hang from the same leaf
# net shares its whole clock path but the last wire, and takes the partitions' margin
# (FDB_SAME_LEAF_HOLD_MARGIN). At ae4f8f5 the top's scan links took about 1,450 of its 2,051 hold
# cells at 25 ps, and hold cells were 11.08% of its cell area against the 10% goal.
proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
set same_leaf {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set capture [clock_net_of $inst]
  foreach iterm [[$si getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set launch [clock_net_of [$iterm getInst]]
      if {$capture ne "NULL" && $launch eq $capture} {
        lappend same_leaf [get_pins [$inst getName]/SI]
      }
    }
  }
}
puts "fdb: [llength $same_leaf] scan links within one leaf net take a $::env(FDB_SAME_LEAF_HOLD_MARGIN) ps hold margin, the rest $::env(HOLD_SLACK_MARGIN) ps"
if {[llength $same_leaf]} {
  set_false_path -hold -to $same_leaf
}
repair_timing_helper
if {[llength $same_leaf]} {
  unset_path_exceptions -hold -to $same_leaf
  set top_margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(FDB_SAME_LEAF_HOLD_MARGIN)
  repair_timing_helper -hold
  set ::env(HOLD_SLACK_MARGIN) $top_margin
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
