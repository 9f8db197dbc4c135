# The via-stack keep-outs (place_stations.tcl) come out before the filler cells go in: a row that
# they cut without filler left its n-well pieces without a tap, and sign-off's well check failed on
# 1,261 of them in the third routed top. Fillers have no pins, so the via stacks above them are safe.
set block [ord::get_db_block]
set property [odb::dbStringProperty_find $block fdb_keepouts]
if {$property eq "NULL"} {
  error "fill_keepouts.tcl: the block has no fdb_keepouts property from place_stations.tcl"
}
set boxes [dict create]
foreach box [$property getValue] {
  dict set boxes [join $box ,] 1
}
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[dict exists $boxes [join [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ,]]} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
if {$removed != [dict size $boxes]} {
  error "fill_keepouts.tcl: $removed blockages removed of [dict size $boxes] keep-outs"
}
puts "fill_keepouts: $removed keep-out blockages removed before the fillers"
