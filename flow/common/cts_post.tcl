# After the tree: SRAM clock pins, insertion target, port budgets and repair

# Each SRAM clock pin gets a leaf buffer of its own, fed from the net that feeds the nearest
# register leaf buffer, so that it is clocked with that leaf's registers without loading the leaf.
# Joined on the leaf net itself, as in the first routed pass, the SRAM pin came up to 100 ps late
# and those leaves had clock slews of 82 to 88 ps at TT against 60.
# True if a clock buffer's input comes from the clk port through buffers only. A leaf behind a clock
# gate must not clock an SRAM: in the second pass one replica SRAM was hung from the parent of a
# gated leaf, and sign-off's equivalence check found its clock input changed.
proc fdb_ungated {buffer} {
  set net [[$buffer findITerm A] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match "BUF*" [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[[$iterm getInst] getMaster] isBlock]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0 && [string match "BUF*" [[$driver getMaster] getName]] &&
      [fdb_ungated $driver]} {
    lappend leaves [list $driver {*}[$driver getLocation]]
  }
}
if {[llength $leaves] == 0} {
  error "fdb: no leaf net of the register tree found"
}
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach pin $::fdb_sram_clock_pins {
  lassign $pin inst_name net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm clk]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf driver lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent [[$best findITerm A] getNet]
  # The buffer stands a micron outside the SRAM's pin edge; detailed placement legalizes it.
  set box [$inst getBBox]
  if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
    set bx [expr {[$box xMax] + $dbu}]
  } else {
    set bx [expr {[$box xMin] - 2 * $dbu}]
  }
  set buffer [odb::dbInst_create $block [$best getMaster] fdb_sram_clkbuf_$index]
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set leaf_net [odb::dbNet_create $block fdb_sram_clk_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  puts [format "fdb: %s clk on its own %s from %s, beside the leaf %s %.1f um away" $inst_name \
    [[$best getMaster] getName] [$parent getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

# Later stages read the port budgets against the built tree.
odb::dbBoolProperty_create $block fdb_clock_tree_built 1
set ::clock_tree_built 1
read_sdc $::env(FDB_SDC_FILE)
estimate_parasitics -placement

# Optional insertion target (FDB_INSERTION_TARGET_PS): buffers go in at the root until the mean
# register and SRAM clock arrival reaches it. No partition sets it now: the placement estimate was
# 30 to 72 ps longer than the extracted insertion, so the top matches the partitions by the extracted
# figures instead.
proc fdb_mean_insertion {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}
set mean [fdb_mean_insertion]
puts [format "fdb: mean insertion %.1f ps before padding" $mean]
if {[info exists ::env(FDB_INSERTION_TARGET_PS)]} {
  set port [[ord::get_db_block] findBTerm clk]
  lassign [[lindex [$port getBPins] 0] getBBox] found
  set root_net [get_nets [[$port getNet] getName]]
  set padded 0
  while {$mean < $::env(FDB_INSERTION_TARGET_PS) && $padded < 12} {
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0 + 2.0}]
    set name fdb_insertion_$padded
    insert_buffer -net $root_net -buffer_cell $::env(FDB_INSERTION_BUFFER) -location [list $x $y] \
      -buffer_name $name
    estimate_parasitics -placement
    set before $mean
    set mean [fdb_mean_insertion]

    # A buffer that overshoots by more than the shortfall it closes comes out again.
    if {$mean - $::env(FDB_INSERTION_TARGET_PS) > $::env(FDB_INSERTION_TARGET_PS) - $before} {
      # The new buffer is the only load left on the port's net.
      foreach iterm [[$port getNet] getITerms] {
        set buffer [$iterm getInst]
      }
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      set mean [fdb_mean_insertion]
      break
    }
    incr padded
  }
  puts [format "fdb: mean insertion %.1f ps after %d root buffers, target %s ps" $mean $padded \
    $::env(FDB_INSERTION_TARGET_PS)]
}

# repair against the built tree, hold with margin
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
source $::env(FDB_FLOW)/common/port_cells.tcl
fdb_port_cells PLACED
detailed_placement
fdb_port_cells FIRM
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
