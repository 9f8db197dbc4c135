# Station fences: each pipeline station sits in the channel beside the partition that it feeds
# or is fed by. Other top cells stay free.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc bounds {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

lassign [bounds $block u_rep0] rep0_x0 rep0_y0 rep0_x1 rep0_y1
lassign [bounds $block u_rep1] rep1_x0 rep1_y0 rep1_x1 rep1_y1
lassign [bounds $block u_rep2] rep2_x0 rep2_y0 rep2_x1 rep2_y1
lassign [bounds $block u_rep3] rep3_x0 rep3_y0 rep3_x1 rep3_y1
lassign [bounds $block u_central] central_x0 central_y0 central_x1 central_y1
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set margin [expr {round(0.54 * $dbu)}]

# Channels
set west [list 0 $rep1_y0 $rep0_x0 $rep0_y1]
set central_west [list $rep0_x1 $rep1_y0 $central_x0 $rep0_y1]
set central_east [list $central_x1 $rep3_y0 $rep2_x0 $rep2_y1]
set east [list $rep2_x1 0 $die_x1 $die_y1]
set south [list 0 0 $die_x1 [expr {min($rep1_y0, $central_y0)}]]
set north [list 0 [expr {max($rep0_y1, $central_y1)}] $die_x1 $die_y1]
set east_middle [list $rep3_x0 $rep3_y1 $rep2_x1 $rep2_y0]

# A channel cut to the height of one partition
proc beside {channel partition_y0 partition_y1} {
  lassign $channel x0 y0 x1 y1
  return [list $x0 [expr {max($y0, $partition_y0)}] $x1 [expr {min($y1, $partition_y1)}]]
}

# A channel cut to a run along its length
proc along {channel from to} {
  lassign $channel x0 y0 x1 y1
  return [list [expr {max($x0, $from)}] $y0 [expr {min($x1, $to)}] $y1]
}

# Regions: stations (instance name patterns) and the channel pieces that hold them. The register
# bus stations share the channel that their partition's south-edge pins face, and the ring node
# and register master take the north channel west of the central strip, below the ring pins.
set rep1_middle [expr {($rep1_x0 + $rep1_x1) / 2}]
set rep2_middle [expr {($rep2_x0 + $rep2_x1) / 2}]
set west_middle [list $rep1_x0 $rep1_y1 $rep0_x1 $rep0_y0]
set regions [list \
  key_west_north {g_pipe.0..u_key_west} \
    [list [beside $west $rep0_y0 $rep0_y1]] \
  key_west_south {g_pipe.[123]..u_key_west} \
    [list [beside $west $rep1_y0 $rep1_y1] [along $south 0 $rep1_middle]] \
  key_cross_south {g_pipe.[23]..g_east_pipe.u_key_cross_a|g_bus.4..u_(request|response)} \
    [list [along $south $rep1_middle $central_x1]] \
  key_cross_east {g_pipe.[23]..g_east_pipe.u_key_cross_b} \
    [list $central_east] \
  result_cross_west {g_pipe.[01]..g_west_pipe.u_result_cross_a} \
    [list $central_west] \
  result_cross_north {g_pipe.[01]..g_west_pipe.u_result_cross_b} \
    [list [along $north $central_x0 $rep2_middle]] \
  result_east {g_pipe.[0-3]..u_result_east} \
    [list $east] \
  update_east {u_update_east_[ab]|g_bus.[23]..u_(request|response)} \
    [list $east_middle] \
  bus_west {g_bus.[01]..u_(request|response)} \
    [list $west_middle] \
  ring {u_ring_node|u_reg_master} \
    [list [along $north $rep1_middle $central_x0]]]

foreach {name pattern pieces} $regions {
  set members {}
  foreach inst [$block getInsts] {
    if {[regexp "^(?:${pattern})\[./\]" [string map {\\ {}} [$inst getName]]]} {
      lappend members $inst
    }
  }
  if {![llength $members]} {
    error "region $name: no cells match $pattern"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach piece $pieces {
    lassign $piece x0 y0 x1 y1
    odb::dbBox_create $region [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]
  }
  # The placers read a fence through its group, not through the region's own instance list.
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%-20s %5d cells in %d pieces" $name [llength $members] [llength $pieces]]
}
