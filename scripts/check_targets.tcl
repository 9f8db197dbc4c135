# Hold buffer area and SLVT share of one level's database (openroad -no_init -exit, ODB=path)

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "FAIL: no readable database in ODB"
  exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# cell census
# Fill and decap are CORE SPACER in ASAP7 and count nowhere. Taps count as cells for area, not for
# the SLVT share. repair_timing names its hold buffers holdN, and delay cells (HB*) only go in for hold.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  if {[regexp {^hold[0-9]+$} $leaf] || [string match HB* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
  if {$type eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL: [$block getName] has no standard cells"
  exit 1
}
set design [$block getName]
set failed 0

# hold buffers under 10% of standard-cell area
set share [expr {100.0 * $hold_area / $cell_area}]
set verdict [expr {$share < 10.0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "%s hold_buffers %.2f %% of standard-cell area, limit < 10 %%, %s (%d cells, %.1f of %.1f um2; taps counted, fill and decap excluded)" \
  $design $share $verdict $hold_count $hold_area $cell_area]

# SLVT at most 28% of cells
set share [expr {100.0 * $slvt / $cells}]
set verdict [expr {$share <= 28.0 ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} {
  set failed 1
}
puts [format "%s slvt_cells %.2f %% of cells, limit <= 28 %%, %s (%d of %d; taps, fill and decap excluded)" \
  $design $share $verdict $slvt $cells]

exit $failed
