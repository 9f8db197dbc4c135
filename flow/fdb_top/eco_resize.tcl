# Timing ECO by sizing and buffering on the routed top, with the changed nets routed again.
# Not in make signoff. A copy of this script with fixed paths was run once on the routed top of
# make signoff at 7c8d45a (runs/fdb_top_eco_resize.rst): repair closed setup on the estimate, and the
# detailed route stopped in its third iteration with DRT-1231; this file, which takes its paths from
# the environment, has not been run as it stands. FDB_DB (the final database), FDB_SPEF (its SPEF at
# SS), FDB_SDC, FDB_LIBS (the SS Liberty files, the partitions' views included), FDB_GRT_ADJUSTMENT,
# FILL_CELLS, PLATFORM_DIR, FDB_OUT (the database written)
#
# Repair reads the routed wires from the SPEF and estimates only the nets that it changes. Every
# cell is LOCKED while it runs, new and resized cells are set PLACED for the legalization, and the
# wires of every net on a changed cell are destroyed, so that the incremental global route and the
# detailed route redo those nets alone.

set t0 [clock seconds]
proc stamp {what} {
  global t0
  puts "eco_resize: $what at [expr {[clock seconds] - $t0}] s"
}
foreach lib $env(FDB_LIBS) {
  read_liberty $lib
}
read_db $env(FDB_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
set env(FDB_TEST_PINS_HELD) 1
read_sdc $env(FDB_SDC)
source $env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $env(FDB_SPEF)
report_worst_slack -max
# the flow's own bars, and no delay cells for setup
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* HB*}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}
stamp loaded

remove_fillers
set_global_routing_layer_adjustment M2-M7 $env(FDB_GRT_ADJUSTMENT)
# Every clock net is dont_touch above, so no net of the H-tree is routed again here; any other clock
# net that is keeps the station trees' layers.
set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER) \
  -clock $env(MIN_CLK_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
repair_timing -setup -setup_margin 5 -sequence "sizeup,buffer" -verbose
stamp repaired
report_worst_slack -max

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
puts "eco_resize: [llength $changed] new or resized cells"
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq "PLACED" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco_resize: [dict size $nets] nets to route again"
global_route -end_incremental
stamp "global route"
detailed_route -droute_end_iter 20 -verbose 1 -output_drc [file rootname $env(FDB_OUT)]_drc.rpt
stamp "detailed route"
filler_placement $env(FILL_CELLS)
global_connect
write_db $env(FDB_OUT)
stamp written
