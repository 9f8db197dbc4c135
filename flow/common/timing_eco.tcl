# Timing ECO on the routed database by threshold-voltage swaps

# Repair ends on estimated wires, and a few endpoints can still miss setup by a picosecond or two
# once the routed layout is extracted (the engine at 604b41c: upd_west_o[30] at -1.0 ps at SS).
# A swap between the _R, _L and _SL flavour of a cell keeps its footprint and pin shapes, so the
# routed wires and the parasitics stay as they are. Setup misses take a faster flavour and hold
# misses a slower one, each only where the other side keeps its target. Targets in ps.
set setup_target [expr {[info exists ::env(FDB_VT_SETUP_TARGET)] ? $::env(FDB_VT_SETUP_TARGET) : 0.0}]
set hold_target [expr {[info exists ::env(FDB_VT_HOLD_TARGET)] ? $::env(FDB_VT_HOLD_TARGET) : 0.0}]
source [file join [file dirname [info script]] vt_swap.tcl]

# worst path slack per port at each corner, as {side direction port clock} -> ps
proc fdb_vt_port_slacks {corner} {
  set found {}
  foreach side {max min} {
    foreach {direction query} [list in [list -from [all_inputs]] out [list -to [all_outputs]]] {
      foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
                      -endpoint_path_count 1 {*}$query] {
        if {$direction eq "in"} {
          set port [get_full_name [get_property $path startpoint]]
          set clock [get_property $path startpoint_clock]
        } else {
          set port [get_full_name [get_property $path endpoint]]
          set clock [get_property $path endpoint_clock]
        }
        set key [list $side $direction $port [get_name $clock]]
        set slack [get_property $path slack]
        if {![dict exists $found $key] || $slack < [dict get $found $key]} {
          dict set found $key $slack
        }
      }
    }
  }
  return $found
}

# Slack and startpoint of the worst path to each endpoint, with port paths shifted to sign-off's
# timing. An input shift is only taken where it lowers the slack: a path from a port is then never
# hidden by a register path to the same endpoint that find_timing_paths reports instead.
proc fdb_vt_judged {side limit args} {
  upvar #0 fdb_vt_port_shift port_shift
  set lowest 0.0
  foreach {key shift} $port_shift {
    if {[lindex $key 0] eq $side} {
      set lowest [expr {min($lowest, $shift)}]
    }
  }
  set queries [list $args]
  if {$lowest < 0} {
    lappend queries [list {*}$args -from [all_inputs]]
  }
  set found {}
  foreach query $queries {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
                    -slack_max [expr {$limit - $lowest}] {*}$query] {
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[$start is_top_level_port]} {
        set key [list $side in [get_full_name $start]]
        if {[dict exists $port_shift $key]} {
          set slack [expr {$slack + min(0.0, [dict get $port_shift $key])}]
        }
      }
      if {[$end is_top_level_port]} {
        set key [list $side out [get_full_name $end]]
        if {[dict exists $port_shift $key]} {
          set slack [expr {$slack + [dict get $port_shift $key]}]
        }
      }
      set name [get_full_name $end]
      if {$slack < $limit && (![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0])} {
        dict set found $name [list $slack [get_full_name $start]]
      }
    }
  }
  return $found
}

proc fdb_vt_worst {found} {
  set worst 1e30
  foreach entry [dict values $found] {
    set worst [expr {min($worst, [lindex $entry 0])}]
  }
  return $worst
}

# parasitics and port timing in sessions of their own
# OpenRCX reorders the wires that it extracts, and the merged GDS of a database extracted here
# differed from the original in 35,000 small M2 to M6 shapes, so this session only reads the SPEF.
#
# The SDC refers port delays to the register nearest the mean clock arrival, and the helper that
# picks it weighs every corner of the session. Sign-off times each corner alone and so refers to
# another register. On the engine at 604b41c that moved port setup by 3.3 ps at SS and port hold by
# 2.1 ps at FF, while register paths matched exactly. Each corner is therefore timed once more in a
# session of its own, and each port's paths here are shifted by the difference of its worst path
# between the two sessions. On the engine that difference was the same for every port of a clock;
# at the top, ports timed against the register nearest the mean and ports under a plain delay bound
# (the half strap) differ by 0.7 ps, so the shift is held per port.
set database [file join $::env(OBJECTS_DIR) timing_eco.odb]
set spef [file join $::env(OBJECTS_DIR) timing_eco.spef]
write_db $database
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {}}]
set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}]
set ::env(FDB_VT_DB) $database
set ::env(FDB_VT_SPEF) $spef
set ::env(FDB_VT_EXTRACT) 1
foreach corner [expr {[llength $corners] > 1 ? $corners : "one"}] {
  if {$corner eq "one"} {
    set ::env(FDB_VT_LIBS) $::env(LIB_FILES)
    unset -nocomplain ::env(FDB_VT_PORTS)
  } else {
    set ::env(FDB_VT_LIBS) $::env([string toupper $corner]_LIB_FILES)
    set ::env(FDB_VT_PORTS) [file join $::env(OBJECTS_DIR) timing_eco_$corner.ports]
  }
  exec $openroad -no_init -no_splash -exit -threads $threads \
    [file join [file dirname [info script]] timing_eco_ports.tcl] \
    > [file join $::env(LOG_DIR) timing_eco_$corner.log] 2>@1
  set ::env(FDB_VT_EXTRACT) 0
}
file delete $database

if {[llength $corners] > 1} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
} else {
  read_spef $spef
}
set_propagated_clock [all_clocks]

set ::fdb_vt_port_shift {}
if {[llength $corners] > 1} {
  set spread {}
  foreach corner $corners {
    set here [fdb_vt_port_slacks $corner]
    # the session of one corner lists a path to each endpoint of a port; its worst is the port's
    set alone [open [file join $::env(OBJECTS_DIR) timing_eco_$corner.ports]]
    set worst_alone {}
    while {[gets $alone line] >= 0} {
      lassign $line side direction port clock slack
      set key [list $side $direction $port $clock]
      if {![dict exists $worst_alone $key] || $slack < [dict get $worst_alone $key]} {
        dict set worst_alone $key $slack
      }
    }
    close $alone
    foreach {key slack} $worst_alone {
      lassign $key side direction port clock
      if {![dict exists $here $key]} {
        continue
      }
      # setup is judged at the first corner and hold at the last
      if {($side eq "max") != ($corner eq [lindex $corners 0])} {
        continue
      }
      set shift [expr {$slack - [dict get $here $key]}]
      dict set ::fdb_vt_port_shift [list $side $direction $port] $shift
      dict lappend spread [list $side $direction $clock] $shift
    }
  }
  foreach {key shifts} $spread {
    set low [tcl::mathfunc::min {*}$shifts]
    set high [tcl::mathfunc::max {*}$shifts]
    puts [format "timing_eco: %s port paths %+.2f to %+.2f ps in a session of one corner (%d ports)" \
      $key $low $high [llength $shifts]]
  }
}

# before
set before_setup [fdb_vt_worst [fdb_vt_judged max 1e9]]
set before_hold [fdb_vt_worst [fdb_vt_judged min 1e9]]
set before_count [llength [dict keys [fdb_vt_judged max $setup_target]]]

# Swaps on the worst endpoint of one side until none is under its target: for setup a faster
# flavour of a cell on its path, where hold through the cell stays at its target at every corner;
# for hold a slower one, where setup through it stays at its target.
proc fdb_vt_repair {side target other other_target} {
  upvar #0 fdb_vt_flavours flavours
  set swaps {}
  set given_up {}
  while 1 {
    set failing [fdb_vt_judged $side $target]
    foreach name $given_up {
      dict unset failing $name
    }
    if {![dict size $failing]} {
      break
    }
    set endpoint ""
    foreach {name entry} $failing {
      if {$endpoint eq "" || [lindex $entry 0] < $worst} {
        set endpoint $name
        lassign $entry worst start_name
      }
    }
    set pin [expr {[llength [get_ports -quiet $endpoint]] ? [get_ports $endpoint] : [get_pins $endpoint]}]

    # cells of its worst path, from the launching register on
    if {[llength [get_ports -quiet $start_name]]} {
      set from [list -from [get_ports $start_name]]
    } else {
      set from [list -through [get_pins $start_name]]
    }
    set path [lindex [find_timing_paths -path_delay $side {*}$from -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
    set start [get_property $path startpoint]
    set cells {}
    set data 0
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {$point_pin eq $start} {
        set data 1
      }
      if {$data && ![$point_pin is_top_level_port]} {
        set instance [get_full_name [$point_pin instance]]
        if {[lsearch -exact $cells $instance] < 0} {
          lappend cells $instance
        }
      }
    }

    # gain of every faster (setup) or slower (hold) flavour, tried one at a time
    set trials {}
    foreach instance $cells {
      set master [[[get_cells $instance] liberty_cell] name]
      if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavour]} {
        continue
      }
      set at [lsearch $flavours $flavour]
      if {$side eq "max"} {
        set others [lrange $flavours [expr {$at + 1}] end]
      } else {
        set others [lreverse [lrange $flavours 0 [expr {$at - 1}]]]
      }
      foreach flavour_to $others {
        set candidate $stem$flavour_to
        fdb_vt_check_footprint $master $candidate
        if {![replace_cell $instance $candidate]} {
          error "timing_eco: $candidate has other ports than $master"
        }
        set after [lindex [dict get [fdb_vt_judged $side 1e9 -to $pin] $endpoint] 0]
        replace_cell $instance $master
        lappend trials [list $instance $master $candidate [expr {$after - $worst}]]
      }
    }

    # largest gain first, where the other side through the cell stays above its target
    set swapped 0
    foreach trial [lsort -real -decreasing -index 3 $trials] {
      lassign $trial instance master candidate gain
      if {$gain <= 0.01} {
        break
      }
      replace_cell $instance $candidate
      set cell [get_cells $instance]
      set against [fdb_vt_judged $other $other_target -to $cell]
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        set against [dict merge $against [fdb_vt_judged $other $other_target -through $output]]
      }
      if {[dict size $against]} {
        replace_cell $instance $master
        puts [format "timing_eco: %s to %s refused, %s slack %.1f ps through it" $instance $candidate \
          [expr {$other eq "max" ? "setup" : "hold"}] [fdb_vt_worst $against]]
        continue
      }
      lappend swaps [list $instance $master $candidate $gain $endpoint]
      puts [format "timing_eco: %s %s %s to %s, %+.1f ps at %s" [expr {$side eq "max" ? "setup" : "hold"}] \
        $instance $master $candidate $gain $endpoint]
      set swapped 1
      break
    }
    if {!$swapped} {
      lappend given_up $endpoint
      puts [format "timing_eco: %s %s at %.1f ps, nothing left to swap" \
        [expr {$side eq "max" ? "setup" : "hold"}] $endpoint $worst]
    }
  }
  return $swaps
}

set before_hold_count [llength [dict keys [fdb_vt_judged min $hold_target]]]
set swaps [fdb_vt_repair max $setup_target min $hold_target]
lappend swaps {*}[fdb_vt_repair min $hold_target max $setup_target]

# after
set after_setup [fdb_vt_worst [fdb_vt_judged max 1e9]]
set after_hold [fdb_vt_worst [fdb_vt_judged min 1e9]]
set after_count [llength [dict keys [fdb_vt_judged max $setup_target]]]
set after_hold_count [llength [dict keys [fdb_vt_judged min $hold_target]]]
puts [format "timing_eco: before: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under %.1f ps of setup, %d under %.1f ps of hold" \
  $before_setup $before_hold $before_count $setup_target $before_hold_count $hold_target]
puts [format "timing_eco: after: worst setup %.1f ps, worst hold %.1f ps, %d endpoints under %.1f ps of setup, %d under %.1f ps of hold, %d cells swapped" \
  $after_setup $after_hold $after_count $setup_target $after_hold_count $hold_target [llength $swaps]]
foreach swap $swaps {
  lassign $swap instance master candidate gain endpoint
  puts [format "timing_eco: swapped %s %s to %s, %+.1f ps" $instance $master $candidate $gain]
}
