# Port sides, each bus beside the partition or channel that it serves

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(FDB_CHANNEL_UM)
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set replica_height [expr {[[[ord::get_db] findMaster fdb_replica] getHeight] / double($dbu)}]
set north_y [expr {2 * $channel + $replica_height}]
set middle_x [expr {$die_width / 2.0}]

proc edge {side from to} {
  return [format "%s:%.2f-%.2f" $side $from $to]
}

# West: key0 beside rep0; key1 beside rep1; key2 and key3 nearest the south channel that they follow
set_io_pin_constraint -region [edge left [expr {$north_y + 8}] [expr {$die_height - $channel}]] -pin_names {key0[*]}
set_io_pin_constraint -region [edge left [expr {$north_y - $channel - 4}] [expr {$north_y + 6}]] -pin_names {lk_hold half slice_number[*]}
set_io_pin_constraint -region [edge left [expr {$channel + 60}] [expr {$north_y - $channel - 6}]] -pin_names {key1[*]}
set_io_pin_constraint -region [edge left 2 [expr {$channel + 58}]] -pin_names {key2[*] key3[*]}

# East: res0 and res1 come along the north channel; res2 and res3 leave their replicas' east edges
set_io_pin_constraint -region [edge right [expr {$die_height - 34}] [expr {$die_height - 2}]] -pin_names {res0[*] res1[*]}
set_io_pin_constraint -region [edge right [expr {$north_y + 4}] [expr {$die_height - 40}]] -pin_names {res2[*]}
set_io_pin_constraint -region [edge right [expr {$channel + 8}] [expr {$north_y - $channel - 8}]] -pin_names {res3[*]}

# North: the ring node sits in the north channel above the central strip
set_io_pin_constraint -region [edge top [expr {$middle_x - 60}] [expr {$middle_x - 3}]] -pin_names {ring_i[*]}
set_io_pin_constraint -region [edge top [expr {$middle_x - 2}] [expr {$middle_x + 2}]] -pin_names {ring_clk ring_rst_n rst_n}
set_io_pin_constraint -region [edge top [expr {$middle_x + 3}] [expr {$middle_x + 60}]] -pin_names {ring_o[*]}

# South: the clock in the middle, test ports beside it
set_io_pin_constraint -region [edge bottom [expr {$middle_x - 0.5}] [expr {$middle_x + 0.5}]] -pin_names {clk}
set_io_pin_constraint -region [edge bottom [expr {$middle_x - 30}] [expr {$middle_x - 4}]] \
  -pin_names {scan_en test_mode scan_in[*] scan_out[*]}
