# Hold delay cell on the slot register's input-port path (upd_i[129])

source $env(FDB_VARS)
source $env(FLOW_HOME)/scripts/util.tcl
set out $env(FDB_ECO_OUT)

# frozen database, constraints and sign-off's parasitics
source $env(PLATFORM_TCL)
source $env(FLOW_HOME)/scripts/read_liberty.tcl
read_db $out/frozen.odb
read_sdc $out/frozen.sdc
source $env(LAYER_PARASITICS_FILE)
read_spef -corner slow $out/frozen_SS.spef
read_spef -corner fast $out/frozen_FF.spef
source $env(FASTROUTE_TCL)

set block [ord::get_db_block]
set endpoint {slot$_SDFF_PN0_/D}
set delay_cell HB3xp67_ASAP7_75t_R

proc endpoint_slack {pin delay corner} {
  set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] 0]
  format %.1f [get_property $path slack]
}

puts "eco: before, $endpoint hold [endpoint_slack $endpoint min fast] ps (fast),\
  setup [endpoint_slack $endpoint max slow] ps (slow)"

# The fill goes before routing and comes back after it, in the flow's own order.
remove_fillers

# delay cell at the register's D pin
global_route -start_incremental
set register [$block findInst [lindex [split $endpoint /] 0]]
lassign [$register getLocation] x y
set dbu [$block getDbUnitsPerMicron]
# insert_buffer appends a number to the names that it is given.
set added [sta::sta_to_db_inst [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $endpoint] \
  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
  -buffer_name eco_hold_slot -net_name eco_hold_slot_d]]

# Every other cell is locked, so the legalizer moves only the new one.
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$added getLocation] x y
puts "eco: $delay_cell [$added getName] placed at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}]) um"

# wires of both nets of the new cell
set torn {}
foreach iterm [$added getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend torn [$net getName]
}
puts "eco: nets to route again: [join $torn { }]"

# routing, fill and supplies
global_route -end_incremental -congestion_report_file $env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter $env(DETAILED_ROUTE_END_ITERATION) \
  -verbose 1
check_antennas -report_file $env(REPORTS_DIR)/eco_antennas.log
filler_placement $env(FILL_CELLS)
global_connect
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $env(FDB_ECO_DB)
