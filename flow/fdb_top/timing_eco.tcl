# Timing ECO on the routed top
#
# Hold repair before routing works on estimated wires, and the routed top's clocks and wires come
# out differently (make signoff at 00a18e2: a scan link between two register bus stations missed
# hold by 21.6 ps at FF). Here the routed database is extracted, every endpoint whose hold slack is
# under the target gets delay cells in front of its pin, placed beside it, and only the nets that
# changed, with those of any cell that legalization moved, are routed again. An endpoint whose setup
# slack cannot pay for the cells is left and reported. The rounds stop when no endpoint is left or
# after FDB_ECO_TIMING_ROUNDS.

proc fdb_eco_extract {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

proc fdb_eco_worst {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "timing_eco: %s: worst setup %.1f ps, worst hold %.1f ps" $label $setup $hold]
  return [list $setup $hold]
}

# a delay cell between a pin and its net, placed on the pin's instance
proc fdb_eco_insert {iterm master} {
  set block [ord::get_db_block]
  set index [incr ::fdb_eco_count]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block $master eco_hold_$index]
  set new_net [odb::dbNet_create $block eco_hold_net_$index]
  $iterm disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $new_net
  $iterm connect $new_net
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  return [list $cell $net $new_net]
}

proc fdb_timing_eco {arguments rounds target cell_delay_fast cell_delay_slow} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(FDB_ECO_HOLD_CELL)]
  if {$master eq "NULL"} {
    error "timing_eco.tcl: no cell $::env(FDB_ECO_HOLD_CELL)"
  }
  set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
  define_process_corner -ext_model_index 0 X
  set_propagated_clock [all_clocks]

  for {set round 1} {$round <= $rounds} {incr round} {
    fdb_eco_extract $spef
    fdb_eco_worst "round $round, before"

    # endpoints under the hold target, and the cells that each needs
    # The path ends go stale once another timing query runs, so they are read out first.
    set ends {}
    foreach path [find_timing_paths -path_delay min -sort_by_slack -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $target] {
      lappend ends [list [get_property $path endpoint] [get_property $path slack] \
        [get_property $path startpoint]]
    }
    set plan {}
    set skipped 0
    foreach end $ends {
      lassign $end pin slack start
      # A path from an input port counts from the I/O clock's reference register, which this
      # session, with both corners, chooses differently from sign-off's session of one corner.
      if {[sta::sta_to_db_pin $start] eq "NULL"} {
        puts [format "timing_eco: %s %.1f ps from port %s, left" [get_full_name $pin] $slack \
          [get_full_name $start]]
        incr skipped
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts [format "timing_eco: %s %.1f ps is a port, left" [get_full_name $pin] $slack]
        incr skipped
        continue
      }
      set cells [expr {int(ceil(($target - $slack) / $cell_delay_fast))}]
      set setup [get_property $pin slack_max]
      if {$setup < $cells * $cell_delay_slow + $target} {
        puts [format "timing_eco: %s hold %.1f ps, setup %.1f ps, too little for %d cells, left" \
          [get_full_name $pin] $slack $setup $cells]
        incr skipped
        continue
      }
      lappend plan [list $iterm $cells [get_full_name $pin] $slack $setup]
    }
    puts "timing_eco: round $round, [llength $plan] endpoints to repair, $skipped left"
    if {![llength $plan]} {
      return $skipped
    }

    # cells in, legalized, then the changed nets and the moved cells' nets routed again
    global_route -start_incremental
    set changed {}
    foreach entry $plan {
      lassign $entry iterm cells name slack setup
      for {set count 0} {$count < $cells} {incr count} {
        lassign [fdb_eco_insert $iterm $master] cell net new_net
        lappend changed $net $new_net
        set iterm [$cell findITerm A]
      }
      puts [format "timing_eco: %s hold %.1f ps, setup %.1f ps, %d cells" $name $slack $setup $cells]
    }
    global_connect
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [$inst getLocation]
    }
    detailed_placement
    set moved 0
    foreach inst [$block getInsts] {
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] eq [$inst getLocation]} {
        continue
      }
      incr moved
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] ni {POWER GROUND}} {
          lappend changed [$other getNet]
        }
      }
    }
    global_route -end_incremental
    set torn 0
    foreach net [lsort -unique $changed] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr torn
      }
    }
    puts "timing_eco: round $round, $moved cells moved by legalization, wires of $torn nets removed"
    detailed_route {*}$arguments
  }
  fdb_eco_extract $spef
  fdb_eco_worst "after $rounds rounds"
  return 0
}
