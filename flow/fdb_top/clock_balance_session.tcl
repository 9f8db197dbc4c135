# The routed top's H-tree taps at SS, in a session of one corner, and the swaps that balance them
# (flow/fdb_top/clock_balance.tcl). Writes FDB_CB_SWAPS: one line "instance from to" a swap.

foreach file $::env(FDB_CB_LIBS) {
  read_liberty $file
}
read_db $::env(FDB_CB_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
# the extraction reaches timing only through a SPEF
set spef [file rootname $::env(FDB_CB_SWAPS)].spef
write_spef $spef
read_spef $spef
file delete $spef

# as sign-off reads the functional mode
set ::clock_tree_built 1
set ::env(FDB_TEST_PINS_HELD) 1
read_sdc $::env(FDB_SDC_FILE)
set_propagated_clock [all_clocks]
source [file join $::env(FDB_FLOW) common vt_swap.tcl]

set tolerance [expr {[info exists ::env(FDB_CLOCK_BALANCE_PS)] ? $::env(FDB_CLOCK_BALANCE_PS) : 5.0}]
set block [ord::get_db_block]
set db [ord::get_db]

proc pin_arrival {name} {
  return [get_property [get_pins $name/clk] arrival_max_rise]
}

# The buffers from a partition's clock pin up to the clk port, nearest the pin first
proc clock_chain {inst} {
  set chain {}
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      break
    }
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set partitions [$inst getName] [clock_chain $inst]
  }
}
if {[dict size $partitions] < 2} {
  puts "clock_balance: ERROR, [dict size $partitions] partitions found"
  exit 1
}
# a buffer that clocks one partition alone
set users {}
dict for {name chain} $partitions {
  foreach inst $chain {
    dict lappend users [$inst getName] $name
  }
}

set latest -1e30
dict for {name chain} $partitions {
  set latest [expr {max($latest, [pin_arrival $name])}]
}
set swaps {}
dict for {name chain} $partitions {
  set start [pin_arrival $name]
  set own {}
  foreach inst $chain {
    if {[llength [dict get $users [$inst getName]]] == 1} {
      lappend own $inst
    }
  }
  puts [format "clock_balance: %-9s clock pin at %.1f ps, latest %.1f ps; buffers that clock it alone: %s" $name $start $latest \
    [join [lmap inst $own {$inst getName}] ", "]]
  set stop 0
  foreach inst $own {
    while {!$stop && [pin_arrival $name] < $latest - $tolerance} {
      set from [[$inst getMaster] getName]
      if {![regexp {^(.*_)(R|L|SL)$} $from -> base flavour]} {
        set stop 1
        break
      }
      set index [lsearch $::fdb_vt_flavours $flavour]
      if {$index == 0} {
        break
      }
      set to $base[lindex $::fdb_vt_flavours [expr {$index - 1}]]
      fdb_vt_check_footprint $from $to
      set before [pin_arrival $name]
      $inst swapMaster [$db findMaster $to]
      set after [pin_arrival $name]
      if {abs($latest - $after) >= abs($latest - $before)} {
        $inst swapMaster [$db findMaster $from]
        puts [format "clock_balance: %-9s %s to %s would move the pin from %.1f to %.1f ps, not taken" \
          $name [$inst getName] $to $before $after]
        set stop 1
        break
      }
      puts [format "clock_balance: %-9s %s %s to %s: pin from %.1f to %.1f ps" $name [$inst getName] $from $to \
        $before $after]
      lappend swaps [list [$inst getName] $from $to]
    }
    if {$stop} {
      break
    }
  }
}

set low 1e30
set high -1e30
dict for {name chain} $partitions {
  set low [expr {min($low, [pin_arrival $name])}]
  set high [expr {max($high, [pin_arrival $name])}]
}
puts [format "clock_balance: %d swaps; pins at SS from %.1f to %.1f ps (%.1f ps apart)" [llength $swaps] $low $high \
  [expr {$high - $low}]]
set file [open $::env(FDB_CB_SWAPS) w]
foreach swap $swaps {
  puts $file $swap
}
close $file
