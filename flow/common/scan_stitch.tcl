# Scan chains by location

# This runs before port buffering, so that scan_in and scan_out get buffers like the other ports.
# Flops are taken in a snake over horizontal bands, and SDFH has only QN, so every link inverts.
set block [ord::get_db_block]
set band [expr {[info exists ::env(SCAN_BAND_UM)] ? $::env(SCAN_BAND_UM) : 10.0}]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
}
set flops [lsort -integer -index 1 [lsort -dictionary -index 2 $flops]]
set flops [lsort -integer -index 0 $flops]

set inputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    lappend inputs $bit
  }
}
set chains [llength $inputs]
if {$chains == 0 || [llength $flops] == 0} {
  utl::error FLW 902 "Scan stitch: [llength $flops] flops, $chains scan_in bits."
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

set total [llength $flops]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set stop [expr {($chain + 1) * $total / $chains}]
  set previous [port_net $block "scan_in\[$chain\]"]
  foreach entry [lrange $flops $start [expr {$stop - 1}]] {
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
  puts "Scan chain $chain: [expr {$stop - $start}] flops"
  set start $stop
}
