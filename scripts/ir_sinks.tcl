# V6 vias of the top's grid on each partition's M6 supply pins, written for scripts/ir_sinks.py
#
# Environment: FDB_IR_DB (the top's routed database), FDB_IR_OUT (folder for outlines.csv and
# vias.csv). Exits 1 when the database, a partition, a supply pin or its vias cannot be found.

proc fail_run {message} {
  puts "error = $message"
  exit 1
}

foreach name {FDB_IR_DB FDB_IR_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail_run "$name is not set"
  }
}
if {![file readable $::env(FDB_IR_DB)]} {
  fail_run "cannot read $::env(FDB_IR_DB)"
}
file mkdir $::env(FDB_IR_OUT)

read_db $::env(FDB_IR_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  fail_run "no hardened partition in $::env(FDB_IR_DB)"
}

set outlines [open $::env(FDB_IR_OUT)/outlines.csv w]
puts $outlines "instance,master,orient,x_min,y_min,x_max,y_max"
foreach inst $partitions {
  set box [$inst getBBox]
  puts $outlines [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
close $outlines

# Vias on the pins
# A via counts when its centre lies on one of the partition's M6 pin shapes of the same net, in
# top coordinates (the instance's geometries are already placed and oriented).
set vias [open $::env(FDB_IR_OUT)/vias.csv w]
puts $vias "instance,rail,via,x,y,pin_y"
foreach rail {VDD VSS} {
  set net [$block findNet $rail]
  if {$net eq "NULL"} {
    fail_run "no net $rail"
  }

  set pins {}
  foreach inst $partitions {
    set iterm [$inst findITerm $rail]
    if {$iterm eq "NULL"} {
      fail_run "[$inst getName] has no $rail pin"
    }
    set count 0
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      if {[$layer getName] eq "M6"} {
        lappend pins [list [$inst getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr count
      }
    }
    if {$count == 0} {
      fail_run "[$inst getName] has no M6 shape on $rail"
    }
  }

  set found 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getTechVia]
      if {$via eq "NULL"} {
        set via [$wire getBlockVia]
      }
      if {[[$via getBottomLayer] getName] ne "M6"} {
        continue
      }
      lassign [$wire getViaXY] x y
      foreach pin $pins {
        lassign $pin name x_min y_min x_max y_max
        if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
          puts $vias [format "%s,%s,%s,%.4f,%.4f,%.4f" $name $rail [$via getName] [expr {$x / $dbu}] \
            [expr {$y / $dbu}] [expr {($y_min + $y_max) / 2.0 / $dbu}]]
          incr found
          break
        }
      }
    }
  }
  if {$found == 0} {
    fail_run "no V6 via of $rail lands on a partition pin"
  }
  puts "vias_$rail = $found"
}
close $vias
puts "partitions = [llength $partitions]"
