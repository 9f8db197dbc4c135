# Scan chains by location

# This runs before port buffering, so that scan_in and scan_out get buffers like the other ports.
# Flops are taken in a snake over horizontal bands, and SDFH has only QN, so every link inverts.
# FDB_SCAN_CLOCKS gives each chain a clock of its own (bit:clock pairs). Without it the flops are
# shared out over every scan_in bit.
set block [ord::get_db_block]
set band [expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 10.0}]
set dbu [$block getDbUnitsPerMicron]

# A caller may set ::fdb_scan_columns to x edges (in database units): the snake then runs up the
# first column, down the next, and so on.
proc snake {block band dbu instances} {
  set edges [expr {[info exists ::fdb_scan_columns] ? $::fdb_scan_columns : {}}]
  set flops {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set column 0
    foreach edge $edges {
      if {$x >= $edge} {
        incr column
      }
    }
    set row [expr {int($y / ($band * $dbu))}]
    if {$column % 2} {
      set row [expr {-$row}]
    }
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst $column]
  }
  set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
  set flops [lsort -integer -index 0 $flops]
  return [lsort -integer -index 4 $flops]
}

# A synchronizer's second stage follows its first, so that no chain ends on a first stage and
# the first stage feeds nothing outside its synchronizer.
proc keep_synchronizers {flops} {
  set firsts {}
  set seconds {}
  foreach entry $flops {
    set name [lindex $entry 2]
    if {[regexp {^(.*)\.stage1} $name -> prefix]} {
      dict set firsts $prefix 1
    }
    if {[regexp {^(.*)\.stage2} $name -> prefix]} {
      dict set seconds $prefix $entry
    }
  }
  set ordered {}
  foreach entry $flops {
    set name [lindex $entry 2]
    if {[regexp {^(.*)\.stage2} $name -> prefix] && [dict exists $firsts $prefix]} {
      continue
    }
    lappend ordered $entry
    if {[regexp {^(.*)\.stage1} $name -> prefix] && [dict exists $seconds $prefix]} {
      lappend ordered [dict get $seconds $prefix]
    }
  }
  return $ordered
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend inputs $bit
  }
}
set inputs [lsort -integer $inputs]
if {[llength $inputs] == 0 || [llength $scan_flops] == 0} {
  utl::error FLW 902 "Scan stitch: [llength $scan_flops] flops, [llength $inputs] scan_in bits."
}

# chains as {bit flops} pairs
set chains {}
if {[info exists ::env(FDB_SCAN_CLOCKS)]} {
  set claimed 0
  foreach pair $::env(FDB_SCAN_CLOCKS) {
    lassign [split $pair :] bit clock
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend members $inst
      }
    }
    incr claimed [llength $members]
    lappend chains [list $bit [keep_synchronizers [snake $block $band $dbu $members]]]
  }
  if {$claimed != [llength $scan_flops]} {
    utl::error FLW 903 "Scan stitch: $claimed of [llength $scan_flops] scan flops are on a listed clock."
  }
} else {
  set flops [keep_synchronizers [snake $block $band $dbu $scan_flops]]
  set total [llength $flops]
  set start 0
  set count [llength $inputs]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stop [expr {($chain + 1) * $total / $count}]
    lappend chains [list [lindex $inputs $chain] [lrange $flops $start [expr {$stop - 1}]]]
    set start $stop
  }
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}

foreach pair $chains {
  lassign $pair chain flops
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry $flops {
    set inst [lindex $entry 3]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties scan_out low until insertion: drop the tie and drive the port from the chain.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set drivers {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {[llength [$old getITerms]] == [llength $drivers] && [llength [$old getBTerms]] == 0} {
      foreach tie $drivers {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
  puts "Scan chain $chain: [llength $flops] flops"
}
