# Bump feed points for sign-off's IR analysis, one bump grid per rail on M9.
# Each bump is a 16 um pad, so every strap of its net under the pad gets feed points.

read_db $env(FDB_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Bump grid: at most 50 um between bumps of one rail, VSS half a pitch east of VDD
set limit 50.0
set pad 16.0
set columns [expr {int(ceil($width / $limit))}]
set rows [expr {int(ceil($height / $limit))}]
set pitch_x [expr {$width / $columns}]
set pitch_y [expr {$height / $rows}]
set shift [dict create VDD 0.25 VSS 0.75]

# M9 straps of each net
set m9 [[$block getTech] findLayer M9]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m9} continue
      dict lappend straps $net_name [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
}

set output $::env(FDB_POWER_SOURCES)
set file [open $output w]
puts $file [format "# fdb_top bumps: %d x %d per rail at %.2f x %.2f um, 16 um pads, feed points on the M9 straps under each pad" \
  $columns $rows $pitch_x $pitch_y]
puts $file "# Written by flow/fdb_top/bumps.tcl (make -C flow top-bumps) from the top's floorplan; write it again when the die changes."
puts $file "\[power\]"
foreach net_name {VDD VSS} {
  set points {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set bump_x [expr {($column + [dict get $shift $net_name]) * $pitch_x}]
      set bump_y [expr {($row + 0.5) * $pitch_y}]
      set found 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap x y0 y1
        if {abs($x - $bump_x) > $pad / 2} continue
        foreach offset {-6 -2 2 6} {
          set y [expr {$bump_y + $offset}]
          if {$y > $y0 && $y < $y1} {
            lappend points [format {["M9", %.3f, %.3f]} $x $y]
            incr found
          }
        }
      }
      if {!$found} {
        error [format "no %s strap under the bump at %.2f %.2f" $net_name $bump_x $bump_y]
      }
    }
  }
  puts $file "sources.$net_name = \["
  puts $file "  [join $points ",\n  "]"
  puts $file "\]"
  puts [format "%s: %d bumps, %d feed points" $net_name [expr {$columns * $rows}] [llength $points]]
}
close $file
