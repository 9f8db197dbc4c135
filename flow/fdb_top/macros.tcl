# Partition placement: replica columns west and east of the central engine strip

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(FDB_CHANNEL_UM)
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set replicas [instances_of $block fdb_replica]
set centrals [instances_of $block fdb_central]
if {[llength $replicas] != 4 || [llength $centrals] != 1} {
  error "expected four fdb_replica and one fdb_central, found [llength $replicas] and [llength $centrals]"
}

set replica_master [[lindex $replicas 0] getMaster]
set replica_width [expr {[$replica_master getWidth] / double($dbu)}]
set replica_height [expr {[$replica_master getHeight] / double($dbu)}]
set central [lindex $centrals 0]
set central_width [expr {[[$central getMaster] getWidth] / double($dbu)}]
set central_height [expr {[[$central getMaster] getHeight] / double($dbu)}]

# Columns
set west_x $channel
set central_x [expr {$west_x + $replica_width + $channel}]
set east_x [expr {$central_x + $central_width + $channel}]
set south_y $channel
set north_y [expr {$south_y + $replica_height + $channel}]

# rep1 and rep3 are mirrored in y, so every replica's south-edge pins face its column's middle channel.
set places [dict create \
  u_rep0 [list $west_x $north_y R0] \
  u_rep1 [list $west_x $south_y MX] \
  u_rep2 [list $east_x $north_y R0] \
  u_rep3 [list $east_x $south_y MX]]

foreach inst $replicas {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    error "fdb_replica instance $name has no place in the floorplan"
  }
  lassign [dict get $places $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

set central_y [expr {($die_height - $central_height) / 2.0}]
place_macro -macro_name [$central getName] -location [list $central_x $central_y] -orientation R0

foreach inst [concat $replicas $centrals] {
  set box [$inst getBBox]
  puts [format "%-10s %-12s %s  x %.3f..%.3f  y %.3f..%.3f" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
