# Pins by edge, centred within PINS_<EDGE>_SPAN_UM; ports named for no edge go south, and those in
# PINS_SOUTH_CENTRE to the middle of the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x0 [expr {[$die xMin] / double($dbu)}]
set die_y0 [expr {[$die yMin] / double($dbu)}]
set die_x1 [expr {[$die xMax] / double($dbu)}]
set die_y1 [expr {[$die yMax] / double($dbu)}]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc centred {low high span} {
  if {$span eq "" || $span >= $high - $low} {
    return [format "%.3f-%.3f" $low $high]
  }
  set middle [expr {($low + $high) / 2.0}]
  return [format "%.3f-%.3f" [expr {$middle - $span / 2.0}] [expr {$middle + $span / 2.0}]]
}

set placed {}
foreach {edge side low high} [list WEST left $die_y0 $die_y1 EAST right $die_y0 $die_y1 NORTH top $die_x0 $die_x1] {
  set names {}
  foreach pattern [env_or PINS_$edge ""] {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  if {![llength $names]} {
    continue
  }
  set region $side:[centred $low $high [env_or PINS_${edge}_SPAN_UM ""]]
  set_io_pin_constraint -pin_names $names -region $region
  puts "Pins [string tolower $edge]: [llength $names] in $region"
  lappend placed {*}$names
}

# PINS_SOUTH_CENTRE: ports fixed at the middle of the south edge, on the track of the vertical pin
# layer nearest it, before the pin placer places the rest around them
set layer [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set grid [$block findTrackGrid $layer]
set pitch [lindex [$grid getGridPatternX 0] 2]
set origin [lindex [$grid getGridPatternX 0] 0]
set centre [expr {($die_x0 + $die_x1) / 2.0}]
set offset 0
foreach pattern [env_or PINS_SOUTH_CENTRE ""] {
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set track [expr {round(($centre * $dbu - $origin) / double($pitch)) + $offset}]
    set x [expr {($origin + $track * $pitch) / double($dbu)}]
    set width [expr {[$layer getWidth] / double($dbu)}]
    # -location is the pin's centre
    set length [expr {3.5 * $width}]
    place_pin -pin_name $name -layer [$layer getName] -location [list $x [expr {$die_y0 + $length / 2.0}]] \
      -pin_size [list $width $length]
    puts [format "Pin %s fixed at the middle of the south edge: (%.3f, %.3f) on %s" $name $x $die_y0 [$layer getName]]
    lappend placed $name
    incr offset 4
  }
}

set names {}
foreach port [all_inputs] {
  if {[get_name $port] ni $placed} {
    lappend names [get_name $port]
  }
}
foreach port [all_outputs] {
  if {[get_name $port] ni $placed} {
    lappend names [get_name $port]
  }
}
set region bottom:[centred $die_x0 $die_x1 [env_or PINS_SOUTH_SPAN_UM ""]]
set_io_pin_constraint -pin_names $names -region $region
puts "Pins south: [llength $names] in $region"
