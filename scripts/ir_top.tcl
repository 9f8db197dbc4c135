# Static IR drop of the top's own grid, from the bumps to the partitions' supply pins, on one rail
#
# Stands in for the sign-off command's top-level IR figure. That run takes each partition as one
# current sink at its M6 supply pins, and in it the current runs along those 0.288 um pins to a
# node in the middle of each: with the M6 pins given no resistance, the same run read 0.31% in place
# of 3.93% on the second pass's floorplan. Inside a partition the pins are fed all along by its own
# grid, and the partition's own run measures that grid from the same pins, taken as ideal sources.
# So this run gives the pins (the only M6 supply shapes at the top) no resistance, and checks the
# top's share of the drop, 2% of the supply (Requirements, power).
#
# Environment:
#   FDB_IR_DB       the top's routed database
#   FDB_IR_NET      VDD or VSS
#   FDB_IR_SOURCES  bump feed points, a TOML file with sources.NET = [["M9", x, y], ...]
#   FDB_IR_POWER    the run records' CSV (level,figure,value): power_mw of fdb_replica, fdb_central
#                   and fdb_top give the partitions' current and the top's own cells' share
#   FDB_IR_VOLTS    supply (0.7), FDB_IR_LIMIT_PCT (2.0), FDB_IR_OUT (folder for the results)
# Prints name = value lines and "verdict = PASS" or "verdict = FAIL"; exits 1 on FAIL, and on any
# input that it cannot read.

proc fail_run {message} {
  puts "error = $message"
  puts "verdict = FAIL"
  exit 1
}

foreach name {FDB_IR_DB FDB_IR_NET FDB_IR_SOURCES FDB_IR_POWER FDB_IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}
set net_name $::env(FDB_IR_NET)
set volts [expr {[info exists ::env(FDB_IR_VOLTS)] ? $::env(FDB_IR_VOLTS) : 0.7}]
set limit [expr {[info exists ::env(FDB_IR_LIMIT_PCT)] ? $::env(FDB_IR_LIMIT_PCT) : 2.0}]
file mkdir $::env(FDB_IR_OUT)

# Power figures from the run records
set power [dict create]
if {[catch {open $::env(FDB_IR_POWER)} file]} {
  fail_run "cannot read $::env(FDB_IR_POWER)"
}
foreach line [split [read $file] "\n"] {
  lassign [split $line ","] level figure value
  if {$figure eq "power_mw"} {
    dict set power $level $value
  }
}
close $file
foreach level {fdb_replica fdb_central fdb_top} {
  if {![dict exists $power $level] || ![string is double -strict [dict get $power $level]]} {
    fail_run "no power_mw of $level in $::env(FDB_IR_POWER)"
  }
}

# Feed points
if {[catch {open $::env(FDB_IR_SOURCES)} file]} {
  fail_run "cannot read $::env(FDB_IR_SOURCES)"
}
set lines [split [read $file] "\n"]
close $file
set sources {}
set inside 0
set found 0
foreach line $lines {
  if {[regexp "^sources\\.$net_name = \\\[" $line]} {
    set inside 1
    set found 1
  } elseif {$inside && [string trim $line] eq "\]"} {
    set inside 0
  } elseif {$inside} {
    if {![regexp {^\s*\["(M[0-9])", *([-0-9.]+), *([-0-9.]+)\],?\s*$} $line -> layer x y]} {
      fail_run "cannot read '$line' in $::env(FDB_IR_SOURCES)"
    }
    lappend sources $layer $x $y
  }
}
if {!$found || [llength $sources] == 0} {
  fail_run "no points under sources.$net_name in $::env(FDB_IR_SOURCES)"
}

read_db $::env(FDB_IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  fail_run "no net $net_name"
}

# Layers: the technology's resistances; M8 and M9, which it leaves at zero, at M7's value per
# square; M6, whose only supply shapes at the top are the partitions' pins, at none.
set m7 [[$tech findLayer M7] getResistance]
foreach layer {M8 M9} {
  [$tech findLayer $layer] setResistance $m7
}
[$tech findLayer M6] setResistance 1e-6
foreach other [$block getNets] {
  if {[$other getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage $volts
  } elseif {[$other getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$other getName] -voltage 0
  }
}

# Currents: each partition its own run's power, the top's own cells the rest of the top's power by
# cell area
set partitions {u_rep0 fdb_replica u_rep1 fdb_replica u_rep2 fdb_replica u_rep3 fdb_replica u_central fdb_central}
set partition_mw 0.0
foreach {instance level} $partitions {
  set inst [$block findInst $instance]
  if {$inst eq "NULL"} {
    fail_run "no instance $instance"
  }
  psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $power $level] * 1e-3}]
  set partition_mw [expr {$partition_mw + [dict get $power $level]}]
}
set own_mw [expr {[dict get $power fdb_top] - $partition_mw}]
if {$own_mw < 0} {
  fail_run "the top's power ([dict get $power fdb_top] mW) is below its partitions' ($partition_mw mW)"
}
set cells {}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  lappend cells $inst $cell_area
  set area [expr {$area + $cell_area}]
}
foreach {inst cell_area} $cells {
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$own_mw * 1e-3 * $cell_area / $area}]
}

# The feed points become the net's only pins.
set wire [odb::dbSWire_create $net ROUTED]
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $bpin
  }
}
set bterm [lindex [$net getBTerms] 0]
if {$bterm eq ""} {
  set bterm [odb::dbBTerm_create $net ${net_name}_bumps]
}
set bpin [odb::dbBPin_create $bterm]
set half [expr {$dbu / 2}]
foreach {layer x y} $sources {
  set cx [expr {round($x * $dbu)}]
  set cy [expr {round($y * $dbu)}]
  odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
    [expr {$cx + $half}] [expr {$cy + $half}]
}
$bpin setPlacementStatus FIRM

set csv $::env(FDB_IR_OUT)/$net_name.voltage.csv
file delete $csv
analyze_power_grid -net $net_name -voltage_file $csv

# Worst drop over every instance terminal on the net
if {[catch {open $csv} file]} {
  fail_run "the solver wrote no $csv"
}
gets $file
set worst 0.0
set where ""
set rows 0
while {[gets $file line] >= 0} {
  set fields [split $line ","]
  if {[llength $fields] != 6} {
    fail_run "cannot read '$line' in $csv"
  }
  set voltage [lindex $fields 5]
  set drop [expr {$net_name eq "VDD" ? $volts - $voltage : $voltage}]
  if {$drop > $worst} {
    set worst $drop
    set where [lindex $fields 0]
  }
  incr rows
}
close $file
if {$rows == 0} {
  fail_run "$csv lists no terminal"
}
set pct [expr {100.0 * $worst / $volts}]
puts [format "net = %s" $net_name]
puts [format "feed_points = %d" [expr {[llength $sources] / 3}]]
puts [format "partition_power_mw = %.3f" $partition_mw]
puts [format "own_power_mw = %.3f" $own_mw]
puts [format "terminals = %d" $rows]
puts [format "worst_drop_mv = %.2f" [expr {$worst * 1000}]]
puts [format "worst_drop_pct = %.3f" $pct]
puts "worst_at = $where"
puts [format "limit_pct = %.2f" $limit]
if {$pct > $limit} {
  puts "verdict = FAIL"
  exit 1
}
puts "verdict = PASS"
